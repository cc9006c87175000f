# Symi-DE placement

source [file join [file dirname [info script]] common.tcl]

read_db $build/scan.odb
read_corners
read_constraints
set block [ord::get_db_block]

# Wire models and routing layers
source $platform_dir/setRC.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_dont_use [concat $dont_use $fast_dont_use]
check_constrained

# Global placement
global_placement -timing_driven -routability_driven -density $place_density

# Electrical repair, with a buffer at every port
estimate_parasitics -placement
buffer_ports
repair_design

# Legalize
detailed_placement
check_placement -verbose
check_macros
global_connect
check_supplies 1
write_db $build/place.odb

# Count cells, area and the SLVT share
set cells 0
set fast_cells 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[string match TAPCELL* [$master getName]]} {
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr fast_cells
  }
}
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set summary [open $build/reports/place_summary.txt w]
puts $summary [format "core           %.2f x %.2f um" [ord::dbu_to_microns [$core dx]] [ord::dbu_to_microns [$core dy]]]
puts $summary [format "cells          %d (taps not counted)" $cells]
puts $summary [format "cell area      %.1f um2 (taps counted)" $cell_area]
puts $summary [format "macro area     %.1f um2" $macro_area]
puts $summary [format "utilization    %.1f%%" [expr {100 * ($cell_area + $macro_area) / $core_area}]]
puts $summary [format "SLVT share     %.1f%%" [expr {100.0 * $fast_cells / $cells}]]

# Report placed timing at the slow corner for each period
foreach period $report_periods {
  set clk_period $period
  read_constraints
  estimate_parasitics -placement
  set worst [sta::worst_slack_cmd max]
  set total [sta::total_negative_slack_cmd max]
  puts $summary [format "clk %4d ps    WNS %8.1f ps  TNS %10.1f ps" $period [sta::time_sta_ui $worst] [sta::time_sta_ui $total]]
  set timing $build/reports/place_timing_$period.txt
  report_worst_slack -max -digits 1 > $timing
  report_tns -digits 1 >> $timing
  report_checks -path_delay max -corner slow -sort_by_slack -group_path_count 10 -fields {slew cap fanout} -digits 1 >> $timing
}
close $summary
puts [read [open $build/reports/place_summary.txt]]

# Picture of the placement. The viewer leaves out cells that would be
# smaller than a few pixels, so draw it large and scale it down.
set picture $build/reports/place_full.png
save_image -width 4000 -display_option {Nets/Power false} -display_option {Nets/Ground false} $picture
exec convert $picture -resize 1000x $build/reports/place.png
file delete $picture
