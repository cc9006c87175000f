# Symi-DE scan stitching

source [file join [file dirname [info script]] common.tcl]

read_db $build/global_place.odb
set block [ord::get_db_block]

# The port that drives a clock pin through buffers, inverters and clock gates
proc clock_port {iterm} {
  for {set depth 0} {$depth < 100} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL"} {
      set iterm [$inst findITerm A]
    }
    if {$iterm eq "NULL"} {
      return ""
    }
  }
  return ""
}

# The flops whose D a net reaches, directly or through buffers and inverters
proc flops_fed {net depth} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    set master [[$inst getMaster] getName]
    if {[regexp {^SDF[HL]} $master] && $pin eq "D"} {
      lappend found $inst
    } elseif {$depth < 2 && [$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} $master]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend found {*}[flops_fed [$out getNet] [expr {$depth + 1}]]
        }
      }
    }
  }
  return $found
}

# The clock gate that a clock pin sits behind, or nothing for a free branch
proc clock_gate_of {iterm} {
  for {set depth 0} {$depth < 100} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
      return ""
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    if {[regexp {^ICG} [[$driver getMaster] getName]]} {
      return [$driver getName]
    }
    set iterm [$driver findITerm A]
    if {$iterm eq "NULL"} {
      return ""
    }
  }
  return ""
}

# Units in snake order: bands of eight rows from north to south, each run
# east and west in turn. A unit is {x y flops}.
proc snake {units} {
  global band
  set rows [dict create]
  foreach unit $units {
    dict lappend rows [expr {[lindex $unit 1] / $band}] $unit
  }
  set order {}
  set eastward 1
  foreach row [lsort -integer -decreasing [dict keys $rows]] {
    set members [lsort -integer -index 0 [dict get $rows $row]]
    if {!$eastward} {
      set members [lreverse $members]
    }
    foreach member $members {
      lappend order {*}[lindex $member 2]
    }
    set eastward [expr {!$eastward}]
  }
  return $order
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Sort the scan flops by clock
set flops {}
set by_clock [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^SDF[HL]} [[$inst getMaster] getName]]} {
    continue
  }
  set clock [clock_port [$inst findITerm CLK]]
  if {![dict exists $scan_chains $clock]} {
    utl::error FLW 30 "[$inst getName] is clocked from '$clock', which has no scan chains"
  }
  dict lappend by_clock $clock $inst
  lappend flops $inst
}
puts "stitch: [llength $flops] scan flops, [join [lmap {clock list} $by_clock {format "%d on %s" [llength $list] $clock}] {, }]"

# Keep each synchronizer's first stage right ahead of its second stage, so
# that the first stage feeds only the next flop and never ends a chain
set follower [dict create]
set followers [dict create]
foreach inst $flops {
  set name [$inst getName]
  set first 0
  foreach pattern $sync_first_stages {
    if {[string match $pattern $name]} {
      set first 1
    }
  }
  if {!$first} {
    continue
  }
  set next [lsort -unique [flops_fed [[$inst findITerm QN] getNet] 0]]
  if {[llength $next] != 1} {
    utl::error FLW 31 "synchronizer stage $name feeds [llength $next] flops, not one"
  }
  if {[clock_port [[lindex $next 0] findITerm CLK]] ne [clock_port [$inst findITerm CLK]]} {
    utl::error FLW 32 "synchronizer stage $name feeds a flop on another clock"
  }
  dict set follower $name [lindex $next 0]
  dict set followers [[lindex $next 0] getName] 1
}
if {[dict size $follower] == 0} {
  utl::error FLW 33 "no flop matches the synchronizer patterns {$sync_first_stages}"
}
puts "stitch: [dict size $follower] synchronizer first stages kept ahead of their second stages"

# Chains by location: split each clock's flops into slices of equal count
# from west to east, and snake through each slice. The flops behind clock
# gates come first in a chain, a gate's flops together, and the free
# branch after them. The gated branches are clocked later, so a shift step
# from a free flop into a gated one would need hold buffers, while the
# one step from the gated part into the free part needs none.
set band [ord::microns_to_dbu [expr {8 * $row_height}]]
set chains {}
foreach {clock count} $scan_chains {
  set units {}
  foreach inst [dict get $by_clock $clock] {
    if {[dict exists $followers [$inst getName]]} {
      continue
    }
    set unit [list $inst]
    while {[dict exists $follower [[lindex $unit end] getName]]} {
      lappend unit [dict get $follower [[lindex $unit end] getName]]
    }
    lassign [centre $inst] x y
    lappend units [list $x $y $unit [clock_gate_of [$inst findITerm CLK]]]
  }
  set units [lsort -integer -index 0 $units]
  set total [llength [dict get $by_clock $clock]]
  set taken 0
  set start 0
  for {set slice 0} {$slice < $count} {incr slice} {
    set goal [expr {($slice + 1) * $total / $count}]
    set end $start
    while {$end < [llength $units] && ($taken < $goal || $slice == $count - 1)} {
      incr taken [llength [lindex $units $end 2]]
      incr end
    }
    set members [lrange $units $start [expr {$end - 1}]]
    set start $end
    set free {}
    set gated [dict create]
    foreach member $members {
      set gate [lindex $member 3]
      if {$gate eq ""} {
        lappend free $member
      } else {
        dict lappend gated $gate $member
      }
    }
    # The chain's scan_in register is a free-branch flop, the one nearest
    # the east edge, since a port register may not sit behind a clock gate
    # (design review, port-register skew). Its one shift step into a gated
    # flop may take a hold buffer.
    set head {}
    set single [lsearch -all -inline -index 2 -regexp $free {^\S+$}]
    if {[llength $single] > 0} {
      set head [lindex [lsort -integer -index 0 $single] end]
      set free [lsearch -all -inline -exact -not $free $head]
    }
    set groups {}
    dict for {gate group} $gated {
      set x 0
      set y 0
      foreach member $group {
        incr x [lindex $member 0]
        incr y [lindex $member 1]
      }
      set size [llength $group]
      lappend groups [list [expr {$x / $size}] [expr {$y / $size}] [snake $group]]
    }
    lappend chains $clock [concat [lindex $head 2] [snake $groups] [snake $free]]
  }
}

# Connect or reconnect one pin of an instance
proc attach {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

# The net on a flop's QN, made if the flop's output was unused
proc output_net {inst} {
  global block
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan_out"]
    $iterm connect $net
  }
  return $net
}

proc port_net {name} {
  global block
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 34 "the netlist has no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Stitch each chain from its scan_in to its scan_out, and drop the constant
# that held the scan_out before
set report [open $build/reports/scan_chains.tsv w]
puts $report "# Scan chains of $top, written by flow/stitch.tcl from $build/global_place.odb"
puts $report "# Every flop's QN drives the next SI, so a bit is inverted once for each flop it passes."
puts $report "chain\tclock\tposition\tinstance\tmaster"
set chain 0
set stale {}
foreach {clock order} $chains {
  set net [port_net "scan_in\[$chain\]"]
  set position 0
  foreach inst $order {
    attach $inst SI $net
    set net [output_net $inst]
    puts $report "$chain\t$clock\t$position\t[$inst getName]\t[[$inst getMaster] getName]"
    incr position
  }
  set bterm [$block findBTerm "scan_out\[$chain\]"]
  if {$bterm eq "NULL"} {
    utl::error FLW 35 "the netlist has no port scan_out\[$chain\]"
  }
  if {[$bterm getNet] ne "NULL"} {
    lappend stale [[$bterm getNet] getName]
    $bterm disconnect
  }
  $bterm connect $net
  puts "stitch: chain $chain on $clock, [llength $order] flops, from [[lindex $order 0] getName] to [[lindex $order end] getName]"
  incr chain
}
close $report

# Remove tie cells and buffers that now drive nothing
set removed 0
while {[llength $stale] > 0} {
  set net [$block findNet [lindex $stale 0]]
  set stale [lrange $stale 1 end]
  if {$net eq "NULL"} {
    continue
  }
  set loads 0
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads > 0 || [llength [$net getBTerms]] > 0} {
    continue
  }
  foreach inst $drivers {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend stale [[$iterm getNet] getName]
      }
    }
    odb::dbInst_destroy $inst
    incr removed
  }
  odb::dbNet_destroy $net
}
puts "stitch: removed $removed cells that held the scan outputs"

write_db $build/stitch.odb
