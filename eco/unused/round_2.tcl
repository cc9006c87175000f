# Symi-DE revision B, ECO round 2: cells sized up on the extracted routed wires
#
# Round 1's SLVT twins left the send-queue table's in_flight registers 3.7 to
# 17.4 ps short at 1,111 ps, with no cell that has a twin left in LVT on
# their worst paths (run record rev-b-1). This round sizes up the cells of
# the paths under the margin (repair_timing's sizeup move alone, SLVT sizes
# allowed), then repairs hold with delay cells. A sized cell changes its
# outline, so the changed cells are legalized with the others locked, and
# the nets of the changed cells and of their row neighbours lose their wires
# (reroute.tcl); rounds.mk then routes them in sessions of their own
# (eco_route.sh). Timing here is judged with the round before's extracted
# wires on every net; the new nets of delay cells are estimated from
# placement.
#
# Revision B may touch 5% of the cells and add 1% across its rounds. This
# round stops with an error if it alone touches more than 1% or adds more
# than 0.6% of the cells, so that the later rounds keep room.
#
# Not in the build: round 1 alone closes 1,111 ps on revision A's final
# database, so make eco-rounds runs eco/round_1.tcl only. This round runs as
# eco/round_2.tcl at c5713ec; copied back into eco/, it runs again after
# round 1. On run detour-1's round 1 it read +30.4 ps on estimates with 82
# cells sized and none added, and its routing did not finish (run record
# rev-b-2).
#
# rounds.mk gives ROUND_START (the round before's database), ROUND_SPEF (its
# parasitics) and ROUND_DB (this round's routed database); this script
# writes round_2_placed.odb beside ROUND_DB.

source [file join [file dirname [info script]] .. flow common.tcl]
source [file join [file dirname [info script]] .. flow swap.tcl]
source [file join [file dirname [info script]] .. flow names.tcl]
source [file join [file dirname [info script]] .. flow reroute.tcl]

set label round_2
set setup_margin 30
set hold_margin 2
set touch_share 0.01
set add_share 0.006

read_db $::env(ROUND_START)
set block [ord::get_db_block]
rename_clashing_nets $block
read_corners
source $platform_dir/setRC.tcl
set ::clock_tree_built 1
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# The fill comes out before the SPEF is read: a cell removed after it stops
# repair_timing with EST-0104
remove_fillers
proc read_parasitics {} {
  estimate_parasitics -placement
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(ROUND_SPEF)
  }
}
read_parasitics
# The constraints after the parasitics, so that the port budgets count from
# the register at the mean clock arrival on the routed wires (vt_swap.tcl)
read_constraints
set_propagated_clock [all_clocks]

file mkdir $build/reports
set report [open $build/reports/$label.txt w]
proc round_slack {stage} {
  global report label
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set total [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
  set hold_slow [sta::time_sta_ui [sta::worst_slack_scene slow min]]
  set hold_fast [sta::time_sta_ui [sta::worst_slack_scene fast min]]
  lassign [count_cells] cells fast_cells
  set line [format "%-8s setup WNS %8.1f ps  TNS %10.1f ps  hold WNS %7.1f ps slow %7.1f ps fast  SLVT %d of %d (%.2f%%)" \
    $stage $setup $total $hold_slow $hold_fast $fast_cells $cells [expr {100.0 * $fast_cells / $cells}]]
  puts $report $line
  puts "$label: $line"
  flush $report
}
puts $report "clk period $clk_period ps, setup margin $setup_margin ps, hold margin $hold_margin ps"
puts $report "start    $::env(ROUND_START)"
round_slack "start"

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getOrigin] [[$inst getMaster] getName]]
}
lassign [count_cells] cells fast_before

global_route -start_incremental

# Setup: sizing alone
unset_dont_use $fast_dont_use
repair_timing -setup -setup_margin $setup_margin -sequence sizeup -verbose
set_dont_use $fast_dont_use
round_slack "sized"

# Hold: delay cells, with the extracted wires read again
read_parasitics
unset_dont_use $hold_delay_cells
set instances_before [llength [$block getInsts]]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent [expr {100.0 * $add_share}] -verbose
set_dont_use $hold_delay_cells
round_slack "hold"

# What changed: new cells, and cells whose master changed other than to
# their own SLVT twin, or that moved
proc changed_cells {} {
  global before block
  set changed {}
  set added 0
  set sized 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
      lappend changed $inst
      incr added
      continue
    }
    lassign [dict get $before $name] origin master
    set now [[$inst getMaster] getName]
    if {$now ne $master} {
      incr sized
    }
    if {$origin ne [$inst getOrigin] || ($now ne $master && [string map {_SL _L} $now] ne [string map {_SL _L} $master])} {
      lappend changed $inst
    }
  }
  return [list $changed $added $sized]
}

# Legalize the new and resized cells only
lassign [changed_cells] changed added sized
set locked {}
foreach inst [$block getInsts] {
  if {$inst ni $changed && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
lassign [changed_cells] changed added sized
puts $report "changed  $sized masters changed, $added cells added, [llength $changed] cells with new outlines, places or instances"
if {$sized > $touch_share * $cells || $added > $add_share * $cells} {
  close $report
  utl::error FLW 80 "$label: $sized cells touched and $added added, over this round's $touch_share and $add_share of $cells cells"
}

# Take the wires off the changed cells' nets and their row neighbours'
set neighbours [reroute_cells $block $changed]
set touched [dict create]
dict for {name inst} $neighbours {
  reroute_touch touched $inst
}
reroute_unroute $touched
puts $report "rerouted [dict size $touched] nets of [llength $changed] changed cells and [expr {[dict size $neighbours] - [llength $changed]}] neighbours"
global_route -end_incremental -allow_congestion

puts $report "worst setup endpoints left, on the round before's wires:"
foreach end [find_timing_paths -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack] {
  puts $report [format "  %8.1f ps  %s" [sta::time_sta_ui [$end slack]] [get_full_name [lindex [[$end path] pins] 0]]]
}
close $report
write_db [file rootname $::env(ROUND_DB)]_placed.odb
