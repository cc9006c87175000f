# Symi-DE revision B, ECO round 1

source [file join [file dirname [info script]] .. flow common.tcl]
source [file join [file dirname [info script]] .. flow swap.tcl]
source [file join [file dirname [info script]] .. flow reroute.tcl]
source [file join [file dirname [info script]] .. flow names.tcl]
source [file join [file dirname [info script]] .. flow electrical.tcl]
set round [file rootname [file tail [info script]]]

# Open the previous round's database
# Port budgets follow the tree, so the constraints are read with it built.
set ::clock_tree_built 1
open_stage $::env(ROUND_START)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
# The same net names as the extracted SPEF (names.tcl)
rename_clashing_nets $block

# Set the targets in ps and this round's share of the change budget
# Revision B may touch 5% of the cells and add 1%. This round takes 3% and
# 0.6%, and leaves the rest to later rounds.
# On flow-7's ECO (run eco-1) the routed and extracted wires read 36 ps of
# setup and 6 ps of hold below the estimates that the repair ended on, so
# the round aims 40 ps and 9 ps above the targets; hold repair stays within
# the round's budget of added cells.
set setup_margin 40
set eco_hold_margin [expr {$hold_margin + 3}]
lassign [count_cells] cells fast_cells
set touch_budget [expr {int(0.03 * $cells)}]
set add_budget [expr {int(0.006 * $cells)}]

# Report the slack after each step
proc round_slack {label} {
  global report
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set total [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
  set hold_slow [sta::time_sta_ui [sta::worst_slack_scene slow min]]
  set hold_fast [sta::time_sta_ui [sta::worst_slack_scene fast min]]
  set line [format "%-12s setup WNS %8.1f ps  TNS %10.1f ps  hold WNS %7.1f ps slow %7.1f ps fast" $label $setup $total $hold_slow $hold_fast]
  puts $report $line
  puts "$::round: $line"
  flush $report
}

set report [open $build/reports/$round.txt w]
puts $report "clk period   $clk_period ps"
puts $report "budget       $touch_budget cells touched, $add_budget added, of $cells"

# Record every cell's place and master
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getOrigin] [[$inst getMaster] getName]]
}

# Count the cells whose master changed
proc changed_cells {} {
  global before block
  set changed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 1] ne [[$inst getMaster] getName]} {
      incr changed
    }
  }
  return $changed
}

# Keep the sizer off the clock tree and the registers
set held {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend held [$iterm getInst]
    }
  }
}
foreach register [all_registers -cells] {
  lappend held [sta::sta_to_db_inst $register]
}
foreach inst $held {
  $inst setDoNotTouch 1
}
puts $report "held         [llength $held] registers, clock gates and clock buffers"

remove_fillers
global_route -start_incremental

# Read the routed wires' parasitics into each corner
# The estimator refuses to repair once cells were removed or swapped outside
# the repair (EST-0104), and its placement estimate replaces the SPEF, so
# both are read again after such edits.
proc read_parasitics {} {
  estimate_parasitics -placement
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(ROUND_SPEF)
  }
}
read_parasitics
round_slack "start"

# Slew: size up, in place, the buffers of nets with a load over 290 ps at
# SS (limit 320 ps; electrical.tcl). The held tree and registers keep their
# cells.
set slow_drivers [size_slow_net_drivers 290.0 BUFx24_ASAP7_75t_L]
puts $report "slew         $slow_drivers buffers of slow nets sized up to BUFx24"
if {$slow_drivers > 0} {
  read_parasitics
}

# Size up the gates of failing paths, LVT only
repair_timing -setup -setup_margin $setup_margin -sequence sizeup -skip_pin_swap -skip_gate_cloning \
  -skip_buffering -skip_buffer_removal -skip_vt_swap -skip_crit_vt_swap -skip_last_gasp -verbose
set resized [changed_cells]
puts $report "sizing       $resized cells resized"
round_slack "sized"
foreach inst $held {
  $inst setDoNotTouch 0
}

# Swap what still fails to SLVT, within the share's aim and the budget
set slvt_budget [expr {min(int($slvt_aim * $cells) - $fast_cells, $touch_budget - $resized)}]
swap_failing_paths $slvt_budget $setup_margin $round
puts $report "swap         [expr {[changed_cells] - $resized}] cells to SLVT"
round_slack "swapped"

# Repair hold with buffers and delay cells, within the budget
read_parasitics
set instances [llength [$block getInsts]]
unset_dont_use $hold_delay_cells
if {[catch {repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent [expr {100.0 * $add_budget / $instances}] -verbose} message]} {
  if {![string match *RSZ-0060* $message]} {
    error $message
  }
  utl::warn FLW 60 "hold repair stopped at the round's buffer budget"
  puts $report "hold         stopped at the budget"
}
puts $report "hold         [expr {[llength [$block getInsts]] - $instances}] cells added"
round_slack "hold"

# Legalize the new and resized cells only
# Cells that kept their width stay locked, since an SLVT twin has the same
# outline and pins as its LVT cell.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $before $name]} {
    continue
  }
  set master [[ord::get_db] findMaster [lindex [dict get $before $name] 1]]
  if {[$master getWidth] == [[$inst getMaster] getWidth]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Take the wires off every net of a new, moved or resized cell, and of the
# cells that abut them in their row (reroute.tcl). An SLVT twin keeps its
# outline and pins, so its nets keep their wires.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]} {
    lassign [dict get $before $name] origin master
    set twin [regsub {_ASAP7_75t_S?L$} [[$inst getMaster] getName] {}]
    if {$origin eq [$inst getOrigin] && $twin eq [regsub {_ASAP7_75t_S?L$} $master {}]} {
      continue
    }
  }
  lappend changed $inst
}
set cells [reroute_cells $block $changed]
set touched [dict create]
dict for {name inst} $cells {
  reroute_touch touched $inst
}
reroute_unroute $touched
puts $report "rerouted     [dict size $touched] nets of [llength $changed] changed cells and [expr {[dict size $cells] - [llength $changed]}] neighbours"
puts "$round: [dict size $touched] nets to reroute"

# Write the round with the touched nets unrouted and their new guides. The
# incremental global route may end with congestion, which the detailed
# router resolves (flow-5's ECO stage). Detailed routing follows in sessions
# of its own (flow/eco_route.tcl, by eco/rounds.mk), since on flow-7's ECO
# the router stopped on DRT-1231 at untouched pins, again in the same
# session, and passed in the third new session.
global_route -end_incremental -allow_congestion
write_db [file rootname $::env(ROUND_DB)]_placed.odb
close $report
