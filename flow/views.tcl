# Symi-DE views for the level above

source [file join [file dirname [info script]] common.tcl]

set views $build/views
file mkdir $views
set corner_processes {slow SS typical TT fast FF}
set ::clock_tree_built 1

# One Liberty view a corner, each in a session of its own, since with several
# corners loaded every view takes the slow clock-to-output. The ports' own
# driving cell is left out, as the level above supplies the real driver.
if {[info exists ::env(VIEW_CORNER)]} {
  set corner $::env(VIEW_CORNER)
  read_db $build/final.odb
  read_corners [list $corner [dict get $corner_processes $corner]]
  rename set_driving_cell set_driving_cell_kept
  proc set_driving_cell {args} {}
  read_constraints constraints/func.sdc
  rename set_driving_cell ""
  rename set_driving_cell_kept set_driving_cell
  read_spef $views/$top.spef
  set_propagated_clock [all_clocks]
  write_timing_model -library_name ${top}_$corner -cell_name $top $views/${top}_$corner.lib
  puts "views: wrote $views/${top}_$corner.lib"
  exit
}

# Abstract, netlist, parasitics and constraints
read_db $build/final.odb
read_corners
read_constraints constraints/func.sdc
set_propagated_clock [all_clocks]
write_abstract_lef -bloat_occupied_layers $views/$top.lef
write_verilog -remove_cells [concat {*}[lmap flavor $flavors {string map [list _L _$flavor] $fill_cells}] TAPCELL_ASAP7_75t_$base_flavor] $views/$top.v
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $views/$top.spef
write_sdc -no_timestamp $views/$top.sdc
puts "views: wrote $top.lef, $top.v, $top.spef and $top.sdc in $views"
