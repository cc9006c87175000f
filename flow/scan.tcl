# Symi-DE scan flop swap

source [file join [file dirname [info script]] common.tcl]

read_db $build/floorplan.odb
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  utl::error FLW 20 "the netlist has no scan_en net"
}

# Replace each flop by its scan twin under the same name. The twin has
# more pins, so odb can't swap the master in place (scan_replace crashes
# on this kit). The scan enable is tied now, the scan inputs when the
# chains are stitched after global placement.
set swapped 0
set left {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^([A-Z]+x\d+)_(ASAP7_75t_\w+)$} [$master getName] -> size suffix]} {
    continue
  }
  if {![dict exists $scan_twins $size]} {
    if {[regexp {^(DFF|DHL|DLL)} $size]} {
      lappend left [$inst getName]
    }
    continue
  }
  set twin [[ord::get_db] findMaster [dict get $scan_twins $size]_$suffix]
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$inst findITerm $pin] connect $net
    }
  }
  [$inst findITerm SE] connect $scan_enable
  incr swapped
}
if {[llength $left] > 0} {
  utl::error FLW 21 "[llength $left] flops have no scan twin, for example [lrange $left 0 4]"
}
puts "scan: swapped $swapped flops to their scan twins"

global_connect
check_supplies 0

write_db $build/scan.odb
