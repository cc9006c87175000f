# Symi-DE final database

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] swap.tcl]
source [file join [file dirname [info script]] names.tcl]

read_db $build/vt_swap.odb
set block [ord::get_db_block]

# Nets named like an instance take a suffix (names.tcl)
rename_clashing_nets $block
global_connect
check_supplies 1
check_placement -verbose

# Write the database and DEF ahead of extraction, which drops the router's patches
write_db $build/final.odb
write_def $build/final.def
write_verilog -remove_cells [concat {*}[lmap flavor $flavors {string map [list _L _$flavor] $fill_cells}] TAPCELL_ASAP7_75t_$base_flavor] $build/final.v

# Picture of the routed block, drawn large and scaled down
set picture $build/reports/final_full.png
save_image -width 4000 -display_option {Nets/Power false} -display_option {Nets/Ground false} $picture
exec convert $picture -resize 1000x $build/reports/final.png
file delete $picture

# The router's markers at the end of its last pass: the vt_swap stage's own
# routing's where it routed delay cells, otherwise the detour stage's where
# it routed nets again, otherwise as the ECO stage wrote them (the routing
# stage's, or the ECO's own routing's); a missing file stops the stage
set markers_file $build/reports/eco_markers.txt
foreach stage {detour vt_swap} {
  if {[file exists $build/reports/${stage}_markers.txt]} {
    set markers_file $build/reports/${stage}_markers.txt
  }
}
set channel [open $markers_file]
set line [string trim [read $channel]]
close $channel
if {![regexp {^router markers (\d+)$} $line -> markers]} {
  error "final: unreadable marker count '$line' in $markers_file"
}

# Timing on extracted wires, one SPEF read into each corner. The
# parasitics come before the constraints, whose port budgets count from the
# register nearest the mean clock arrival when they are read (vt_swap.tcl).
read_corners
source $platform_dir/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build/final.spef
}
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
report_stage final extracted
set summary [open $build/reports/final_summary.txt a]
puts $summary "router markers $markers"
close $summary
puts "final: $markers router markers"

# Revision B's budget: what fails at 1,111 ps at the slow corner, and how
# many instances lie on the failing paths, against the ECO limits of 5% of
# the cells touched and 1% added (taps and fill not counted)
set clk_period 1111
read_constraints
set failing 0
set on_paths [dict create]
foreach end [find_timing_paths -path_delay max -corner slow -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
  incr failing
  foreach pin [[$end path] pins] {
    if {[$pin is_top_level_port]} {
      continue
    }
    set inst [$pin instance]
    if {![drives_clock $inst]} {
      dict set on_paths [get_full_name $inst] 1
    }
  }
}
set instances [lindex [count_cells] 0]
set summary [open $build/reports/final_summary.txt a]
puts $summary [format "at 1111 ps     %d failing endpoints, %d instances on their paths (%.2f%% of %d)" \
  $failing [dict size $on_paths] [expr {100.0 * [dict size $on_paths] / $instances}] $instances]
close $summary
puts "final: $failing endpoints fail at 1111 ps, [dict size $on_paths] instances on their paths"
