# Symi-DE timing repair on the routed database (ECO)

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] swap.tcl]
source [file join [file dirname [info script]] reroute.tcl]
source [file join [file dirname [info script]] names.tcl]
source [file join [file dirname [info script]] leaf_split.tcl]

# Port budgets follow the tree, so the constraints are read with it built
set ::clock_tree_built 1
open_stage $build/route.odb
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# The routing stage's markers, from its own lines; the nets that its last
# report names are routed again below with the touched ones. They are found
# by the router's names, ahead of the rename.
set channel [open $build/route.log]
set route_markers [reroute_count [read $channel]]
close $channel
set marker_nets [dict create]
if {$route_markers > 0} {
  set marker_nets [reroute_marker_nets $block $build/reports/route_drc.rpt]
}

# The same net names as the extracted SPEF (names.tcl)
rename_clashing_nets $block

# Nets that the repair makes or changes are estimated with the wire models
# that open_stage sets (run wires-1)

# Margins in ps: setup paths under the margin take SLVT twins, and hold
# repair aims at the hold margin. On flow-7 this stage reached +11.5 ps of
# setup and +6 ps of hold on its estimates with margins of 10 and 6 ps
# (run eco-1), and the final stage read -24.5 ps and +0.1 ps once the
# touched nets were routed and extracted. Margins of 40 and 12 ps did not
# cover that loss: eco-2 read -36.9 ps, and eco-4 (without eco-2's clock
# leaves) -25.1 ps and -0.5 ps at FF, with 1,342 hold cells against
# eco-1's. Setup is now closed on the real wires by the vt_swap stage, so
# this stage keeps eco-1's margins. ECO_SETUP_MARGIN and ECO_HOLD_MARGIN
# override them.
set eco_setup_margin 10
set eco_hold_margin $hold_margin
if {[info exists ::env(ECO_SETUP_MARGIN)] && $::env(ECO_SETUP_MARGIN) ne ""} {
  set eco_setup_margin $::env(ECO_SETUP_MARGIN)
}
if {[info exists ::env(ECO_HOLD_MARGIN)] && $::env(ECO_HOLD_MARGIN) ne ""} {
  set eco_hold_margin $::env(ECO_HOLD_MARGIN)
}

# Parasitics of the routed wires (extract.tcl), one SPEF read into each
# corner. The fill comes out first, and the parasitics are read again after
# the swap: a cell removed or swapped after the SPEF is read stops the next
# repair_timing with EST-0104.
#
# read_spef replaces a corner's parasitics as a whole, so a net made after
# the extraction (a split, a twin or a repair buffer) would be timed with no
# wire at all: a scratch session on flow-8's routed database read 7.5 to 9.2
# ps at the clock pins behind new leaf twins with the SPEF read, against 8
# to 30 ps on their placement estimates. Once the stage has made nets, each
# read therefore writes the placement estimate of every net and merges it
# into the routed SPEF (spef_merge.py): routed nets keep their extracted
# wires, new nets and the nets named in estimated_nets (split nets, whose
# routed wires still reach pins that they lost) take their estimates.
remove_fillers
set estimated_nets {}
set spef_merge [file join [file dirname [info script]] spef_merge.py]
proc read_parasitics {{merge 1}} {
  global build estimated_nets spef_merge
  if {!$merge} {
    estimate_parasitics -placement
    foreach corner {slow fast} {
      read_spef -corner $corner $build/route.spef
    }
    return
  }
  foreach file [glob -nocomplain $build/eco_estimate*.spef $build/eco_merged_*.spef] {
    file delete -force $file
  }
  estimate_parasitics -placement -spef_file $build/eco_estimate.spef
  set channel [open $build/eco_estimated_nets.txt w]
  foreach name $estimated_nets {
    puts $channel $name
  }
  close $channel
  foreach corner {slow fast} {
    if {![file exists $build/eco_estimate_$corner.spef]} {
      utl::error FLW 72 "no estimate SPEF $build/eco_estimate_$corner.spef"
    }
    puts [exec python3 $spef_merge $build/route.spef \
      $build/eco_estimate_$corner.spef $build/eco_merged_$corner.spef $build/eco_estimated_nets.txt]
    read_spef -corner $corner $build/eco_merged_$corner.spef
  }
  foreach file [glob -nocomplain $build/eco_estimate*.spef $build/eco_merged_*.spef] {
    file delete -force $file
  }
}
read_parasitics 0

# Read the constraints again on the routed wires. The port budgets count
# from the register nearest the mean clock arrival, which is chosen when the
# SDC is read, and open_stage read it on wire estimates.
read_constraints
set_propagated_clock [all_clocks]

proc eco_slack {label} {
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold_slow [sta::time_sta_ui [sta::worst_slack_scene slow min]]
  set hold_fast [sta::time_sta_ui [sta::worst_slack_scene fast min]]
  puts [format "eco: %s, setup WNS %.1f ps, hold WNS %.1f ps slow, %.1f ps fast" $label $setup $hold_slow $hold_fast]
  return [list $setup [expr {min($hold_slow, $hold_fast)}]]
}

file delete -force $build/reports/eco_markers.txt
lassign [eco_slack "routed"] setup hold
set report [open $build/reports/eco.txt w]
puts $report [format "routed        setup WNS %8.1f ps  hold WNS %8.1f ps" $setup $hold]

puts $report "routing       $route_markers router markers on [dict size $marker_nets] signal nets after the routing stage"

# Slew and capacitance misses on the routed wires. The fanout count is left
# out: sta::max_fanout_violation_count crashed OpenROAD here (a segmentation
# fault in CheckFanouts::check on flow-7's routed database). repair_design
# below still repairs fanout, and sign-off's electrical check judges it.
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
puts $report "electrical    $electrical slew and capacitance misses"

# Clock-pin slew: the leaf buffers behind the slowest clock pins
# On flow-7's routed wires 9 clock pins of the send-queue table read 61 to
# 69 ps at TT against the limit of 60 ps (run clock-2). Run eco-2 sized such
# leaf buffers up to BUFx12 here: the registers behind them then received
# the clock up to 126 ps before their neighbours behind the same gate, and
# scan shift between them missed hold by 60.9 ps at FF. Splitting them into
# twins (leaf_split.tcl, run eco-7) did worse on the routed wires, so this
# stage counts them and leaves them; the cure belongs to the tree stage.
set clock_pin_slew_limit 68.0
set clock_leaves [slow_clock_leaves $clock_pin_slew_limit]
set slow_clock_pins 0
dict for {name slews} $clock_leaves {
  incr slow_clock_pins [llength $slews]
}
puts $report "clock pins    $slow_clock_pins over $clock_pin_slew_limit ps at SS, behind [dict size $clock_leaves] leaf buffers"

# Nothing to repair, or the repair left out (ECO_REPAIR=0, for a routed
# database whose router markers would make the ECO's routing pass as long
# as the first): the routed database passes on
set repair [expr {![info exists ::env(ECO_REPAIR)] || $::env(ECO_REPAIR) ne "0"}]
if {!$repair || ($setup >= $eco_setup_margin && $hold >= 0 && $electrical == 0 && $route_markers == 0)} {
  if {$repair} {
    puts $report "no repair needed"
  } else {
    utl::warn FLW 45 "repair on the routed wires left out (ECO_REPAIR=0)"
    puts $report "repair left out (ECO_REPAIR=0)"
  }
  set channel [open $build/reports/eco_markers.txt w]
  puts $channel "router markers $route_markers"
  close $channel
  close $report
  file copy -force $build/route.odb $build/eco.odb
  exit
}

# Where every cell stands and what it is, to find the nets that the repair
# touches. Cells that were there before stay locked while the new ones are
# legalized, so that only new cells move.
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getOrigin] [[$inst getMaster] getName]]
}

global_route -start_incremental

# Slow clock leaves split by location (leaf_split.tcl), with
# ECO_LEAF_SPLIT=1 only. In a scratch session on flow-8's routed database,
# the 9 leaves behind its 23 clock pins over 68 ps became 9 leaves and 18
# twins, and with every net on placement estimates the same pins read 8 to
# 30 ps against 38 to 59 ps before the split. Routed (run eco-7), the twins'
# groups held registers up to 47 um apart across rows, their nets and the
# gates' first nets carried 2 to 4 times the estimated wire (a twin of two
# registers drove 36 fF with 184 ps at a clock pin), and their registers
# received the clock up to 110 ps after their neighbours: hold -122 ps at
# FF and 10 clock pins over 60 ps at TT. So the stage leaves it out.
set leaf_split 0
set leaf_twins 0
set leaf_skipped {}
set leaf_nets {}
if {[info exists ::env(ECO_LEAF_SPLIT)] && $::env(ECO_LEAF_SPLIT) eq "1"} {
  lassign [split_slow_leaves $block $clock_leaves] leaf_split leaf_twins leaf_skipped leaf_nets
  foreach net $leaf_nets {
    lappend estimated_nets [$net getName]
  }
  if {$leaf_split > 0} {
    read_parasitics
  }
  set left [slow_clock_leaves $clock_pin_slew_limit]
  set left_pins 0
  dict for {name slews} $left {
    incr left_pins [llength $slews]
  }
  puts $report "clock pins    $leaf_split leaf buffers split with $leaf_twins twins ([llength $leaf_skipped] left: [lsort $leaf_skipped]); $left_pins pins over $clock_pin_slew_limit ps left on estimates"
}

# Slow nets' drivers are not sized up here: run eco-4 sized 17 of them up
# to BUFx24 in place (flow/electrical.tcl of 576fa4c), and once their nets
# and those of their neighbours were routed again, 348 pins stood over the
# Liberty slew limit, against 108 on eco-1 (run record flow-7, eco-4).

# Slew, capacitance and fanout on the routed wires
# Broadcast nets are left to the vt_swap stage's driver swaps. On eco-1 the
# repair put BUFx24 load_slew buffers on two of them (57 and 95 loads),
# judged on placement estimates, and their routed wires then carried 69
# sign-off slew misses up to 0.573 ns, against 33 up to 0.336 ns with the
# ECO left out (flow-7). Nets with more than broadcast_loads loads are held
# dont_touch through this repair only.
set broadcast_loads 40
set broadcast {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads > $broadcast_loads} {
    lappend broadcast $net
    $net setDoNotTouch 1
  }
}
puts $report "design        [llength $broadcast] nets over $broadcast_loads loads held from repair_design"

# Held nets whose routed wires bring a load over split_slew are split by
# location. On flow-8's routed wires all 86 slew misses lay on four such
# nets, buffers made at placement that drive 15 to 127 D pins of the
# context cache's sequence numbers across the block (run record eco-5),
# and holding them alone leaves those misses standing. Each such net's
# loads are cut along x into groups of at most split_loads, each group
# behind a buffer of its own at the group's centre, driven by the net's own
# driver. The detailed placement below legalizes the new buffers, and their
# nets are routed again with the other changed cells' nets.
set split_slew 300.0
set split_loads 32
set split_cell BUFx6f_ASAP7_75t_L
set split_nets {}
foreach net $broadcast {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {$pin eq "NULL" || $pin eq ""} {
      utl::error FLW 63 "no timing pin for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    set rise [get_property $pin slew_max_rise]
    set fall [get_property $pin slew_max_fall]
    if {$rise eq "" || $fall eq ""} {
      utl::error FLW 64 "no slew at [get_full_name $pin]"
    }
    if {max($rise, $fall) > $split_slew} {
      lappend split_nets $net
      break
    }
  }
}
set before_design [llength [$block getInsts]]
repair_design -verbose
foreach net $broadcast {
  $net setDoNotTouch 0
}
set split_count 0
set split_buffers 0
set dbu [$block getDbUnitsPerMicron]
foreach net $split_nets {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set box [[$iterm getInst] getBBox]
      lappend loads [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
        "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
  }
  set loads [lsort -integer -index 0 $loads]
  set groups [expr {([llength $loads] + $split_loads - 1) / $split_loads}]
  set size [expr {([llength $loads] + $groups - 1) / $groups}]
  set name [$net getName]
  for {set group 0} {$group < $groups} {incr group} {
    set members [lrange $loads [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
    set x 0
    set y 0
    set pins {}
    foreach load $members {
      lassign $load load_x load_y pin
      incr x $load_x
      incr y $load_y
      lappend pins [sta::find_pin $pin]
    }
    set x [expr {double($x) / [llength $members] / $dbu}]
    set y [expr {double($y) / [llength $members] / $dbu}]
    insert_buffer -buffer_cell $split_cell -load_pins $pins -location [list $x $y] \
      -buffer_name split_${split_count}_$group -net_name ${name}_split_$group
    incr split_buffers
  }
  incr split_count
}
puts $report "design        $split_count held nets with a load over $split_slew ps split into $split_buffers groups of at most $split_loads loads"
foreach net $split_nets {
  lappend estimated_nets [$net getName]
}
read_parasitics
puts $report "design        [expr {[llength [$block getInsts]] - $before_design}] cells added"
puts $report "electrical    [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}] slew and capacitance misses left on estimates"

# Setup: on flow-5 the worst routed paths ran through weak LVT gates on long
# routed wires (a NAND2x1 at 200 ps into 13.7 fF) and a 78-load buffer, which
# the SLVT swap alone left at -71.0 ps. The resizer's whole repair (sizing,
# buffering, pin swap, cloning and SLVT twins) runs first; the path swap then
# takes what is left, under the share's aim.
lassign [count_cells] cells fast_before
set before_setup [llength [$block getInsts]]
unset_dont_use $fast_dont_use
repair_timing -setup -setup_margin $eco_setup_margin -verbose
set_dont_use $fast_dont_use
lassign [count_cells] cells fast_cells
puts $report "setup         [expr {[llength [$block getInsts]] - $before_setup}] cells added, [expr {$fast_cells - $fast_before}] cells to SLVT by the resizer"
eco_slack "after the resizer's setup repair"
set swapped [swap_failing_paths [expr {int($slvt_aim * $cells) - $fast_cells}] $eco_setup_margin eco]
puts $report "setup         $swapped cells to SLVT by the path swap"

# Hold: buffers and delay cells, with the routed wires' parasitics
read_parasitics
set buffers_before [llength [$block getInsts]]
unset_dont_use $hold_delay_cells
repair_timing -hold -hold_margin $eco_hold_margin -verbose
puts $report "hold          [expr {[llength [$block getInsts]] - $buffers_before}] cells added"

# A cell that the resizer sized keeps its name but may overlap its
# neighbours, so it is legalized with the new ones
proc same_cell {inst} {
  global before
  set name [$inst getName]
  if {![dict exists $before $name]} {
    return 0
  }
  set master [lindex [dict get $before $name] 1]
  set now [[$inst getMaster] getName]
  return [expr {$master eq $now || [string map {_SL _L} $now] eq $master}]
}
set locked {}
foreach inst [$block getInsts] {
  if {[same_cell $inst] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Take the wires off every net with a new, moved or resized cell on it. A
# swapped twin keeps its pins, so its nets keep their wires.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]} {
    lassign [dict get $before $name] origin master
    if {$origin eq [$inst getOrigin] && ($master eq [[$inst getMaster] getName] || [string map {_SL _L} [[$inst getMaster] getName]] eq $master)} {
      continue
    }
  }
  lappend changed $inst
}

# Take the wires off the nets of the changed cells and of the cells that
# abut them in their row (reroute.tcl)
set cells [reroute_cells $block $changed]
set touched $marker_nets
foreach net $leaf_nets {
  dict set touched [$net getName] $net
}
dict for {name inst} $cells {
  reroute_touch touched $inst
}
reroute_unroute $touched
puts $report "rerouted      [dict size $touched] nets of [llength $changed] changed cells, [expr {[dict size $cells] - [llength $changed]}] neighbours and [dict size $marker_nets] marker nets"
puts "eco: [dict size $touched] nets to reroute"

# On flow-5 the incremental global route of the 484 touched nets ended with
# congestion (GRT-0116) on the fully routed block, so it is allowed to, and
# the detailed router resolves it
global_route -end_incremental -allow_congestion
write_db $build/eco_placed.odb

close $report

# Detailed routing follows in sessions of its own (eco_route.tcl). On
# flow-7 the router stopped on DRT-1231 at three untouched flops, and
# stopped there again in the same session after their nets were unrouted.
