# Symi-DE global routing

source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
open_stage $build/cts.odb
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer $clock_wire_layer
set block [ord::get_db_block]

# Route with capacity kept back for the detailed router, and stop on any overflow
foreach {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 50 -congestion_report_file $build/reports/global_route_congestion.rpt -verbose

# Repair on the global-route wires. On flow-3 they read about 150 ps slower
# than the placement estimate that the repair after the tree had used, and
# hold had moved too. Paths under the margin take SLVT twins, which keep the
# footprint, and hold takes buffers and delay cells; only the new cells are
# legalized, and only their nets are routed again. GR_REPAIR=0 leaves this
# out, to judge the wires as they come from the tree. The setup margin is in
# ps, for detailed routing and extraction to come.
set gr_setup_margin 40

# Route the nets of new, moved or swapped cells again, legalizing new cells
# first, and estimate the parasitics anew: after a change the estimate
# stops on EST-0104 (inconsistent parasitics) until the router has them.
proc reroute_changed {legalize} {
  global_route -start_incremental
  if {$legalize} {
    detailed_placement
  }
  global_route -end_incremental
  estimate_parasitics -global_routing
}

if {![info exists ::env(GR_REPAIR)] || $::env(GR_REPAIR)} {
  source [file join [file dirname [info script]] swap.tcl]
  estimate_parasitics -global_routing
  set report [open $build/reports/global_route_repair.txt w]
  puts $report [format "before repair  setup WNS %8.1f ps  hold WNS %8.1f ps slow, %8.1f ps fast" \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_scene slow min]] \
    [sta::time_sta_ui [sta::worst_slack_scene fast min]]]
  set before [llength [$block getInsts]]

  # Slew and capacitance on the routed lengths: on flow-3, sign-off found
  # the test enable's branches to the clock gates at up to 0.57 ns
  repair_design -verbose
  puts $report "design         [expr {[llength [$block getInsts]] - $before}] cells added"
  reroute_changed 1

  # Setup: SLVT twins on the paths under the margin, by the resizer's own
  # threshold-voltage swap. Swaps made with replace_cell left the estimate
  # stopping on EST-0104, however the nets were routed again.
  lassign [count_cells] cells fast_before
  unset_dont_use $fast_dont_use
  repair_timing -setup -sequence vt_swap -setup_margin $gr_setup_margin -skip_last_gasp -verbose
  set_dont_use $fast_dont_use
  lassign [count_cells] cells fast_cells
  puts $report "setup          [expr {$fast_cells - $fast_before}] cells to SLVT"

  # Hold: buffers and delay cells
  set before [llength [$block getInsts]]
  unset_dont_use $hold_delay_cells
  repair_timing -hold -hold_margin $hold_margin -verbose
  puts $report "hold           [expr {[llength [$block getInsts]] - $before}] cells added"
  reroute_changed 1
  check_placement -verbose
  puts $report [format "after repair   setup WNS %8.1f ps  hold WNS %8.1f ps slow, %8.1f ps fast" \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_scene slow min]] \
    [sta::time_sta_ui [sta::worst_slack_scene fast min]]]
  close $report
} else {
  utl::warn FLW 46 "repair on the global-route wires left out (GR_REPAIR=0)"
}

write_db $build/global_route.odb

report_stage global_route -global_routing
