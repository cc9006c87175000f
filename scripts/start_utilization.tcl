# Symi-DE starting utilization

set target_pct 52.0
set tolerance_pct 1.0

set db_file [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "build/flow/floorplan.odb"}]
set settings_file [expr {[info exists ::env(CHECK_SETTINGS)] ? $::env(CHECK_SETTINGS) : "flow/settings.tcl"}]
puts "start_utilization: reading $db_file, scan twins from $settings_file"
foreach file [list $db_file $settings_file] {
  if {![file isfile $file]} {
    puts "start_utilization: FAIL, no file $file"
    exit 1
  }
}
source $settings_file
read_db $db_file
set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts "start_utilization: FAIL, $db_file holds no block"
  exit 1
}

proc area {master} {
  return [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

# Sum the standard cells, macros and physical cells apart
# A flop is also summed at the area of its scan twin, which replaces it in
# the next stage and which the core was sized for.
set logic_types {CORE CORE_TIEHIGH CORE_TIELOW CORE_FEEDTHRU}
set cells 0
set flops 0
set cell_area 0.0
set scan_area 0.0
set macros 0
set macro_area 0.0
set physical [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    incr macros
    set macro_area [expr {$macro_area + [area $master]}]
    continue
  }
  if {[$master getType] ni $logic_types || [regexp {^(DECAP|FILLER)} $name]} {
    dict incr physical [$master getType]
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + [area $master]}]
  set twin $master
  if {[regexp {^([A-Z]+x\d+)_(ASAP7_75t_\w+)$} $name -> size suffix] && [dict exists $scan_twins $size]} {
    set twin [[ord::get_db] findMaster [dict get $scan_twins $size]_$suffix]
    if {$twin eq "NULL"} {
      puts "start_utilization: FAIL, the database has no master [dict get $scan_twins $size]_$suffix for $name"
      exit 1
    }
    incr flops
  }
  set scan_area [expr {$scan_area + [area $twin]}]
}
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
if {$cells == 0 || $macros == 0 || $core_area <= 0} {
  puts "start_utilization: FAIL, found $cells standard cells, $macros macros and a core of $core_area um2"
  exit 1
}

# Report what was counted
puts [format "  core            %.2f x %.2f um, %.1f um2" [ord::dbu_to_microns [$core dx]] [ord::dbu_to_microns [$core dy]] $core_area]
puts [format "  standard cells  %d, %.1f um2 as in the database" $cells $cell_area]
puts [format "  scan-ready      %d flops at their scan twin's area, %.1f um2" $flops $scan_area]
puts [format "  macros          %d, %.1f um2" $macros $macro_area]
dict for {type count} $physical {
  puts [format "  left out        %d %s cells" $count $type]
}
set as_built [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set utilization [expr {100.0 * ($scan_area + $macro_area) / $core_area}]
puts [format "start_utilization: %.1f%% with the flops as they stand, %.1f%% with their scan twins" $as_built $utilization]

if {abs($utilization - $target_pct) > $tolerance_pct} {
  puts [format "start_utilization: FAIL %.1f%%, target %.0f%% +- %.0f" $utilization $target_pct $tolerance_pct]
  exit 1
}
puts [format "start_utilization: PASS %.1f%%, target %.0f%% +- %.0f" $utilization $target_pct $tolerance_pct]
