# Symi-DE timing repair on the routed database (ECO)

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] swap.tcl]
source [file join [file dirname [info script]] reroute.tcl]
source [file join [file dirname [info script]] names.tcl]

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
# leaf buffers up to BUFx12 here, and scan shift between their registers and
# their neighbours then missed hold by 60.9 ps at FF. The cure belongs to
# the tree stage, so this stage only counts them.
proc slow_clock_leaves {limit} {
  set leaves [dict create]
  foreach pin [all_registers -clock_pins] {
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    if {$slew <= $limit} {
      continue
    }
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
    if {[llength $driver] != 1} {
      utl::error FLW 70 "no single driver of the clock pin [get_full_name $pin]"
    }
    dict lappend leaves [get_full_name [get_cells -of_objects $driver]] $slew
  }
  return $leaves
}

set clock_pin_slew_limit 68.0
set clock_leaves [slow_clock_leaves $clock_pin_slew_limit]
set slow_clock_pins 0
dict for {name slews} $clock_leaves {
  incr slow_clock_pins [llength $slews]
}
puts $report "clock pins    $slow_clock_pins over $clock_pin_slew_limit ps at SS, behind [dict size $clock_leaves] leaf buffers"

# Register trees that lead their clock
# The tree stage pads a tap's register tree on placement estimates, and on
# flow-9's routed wires the trees below two taps still led the mean flop by
# up to 55 ps at SS, with 28 port registers outside the 45 ps window that
# the port budgets assume. A register tree is the clock tree below a buffer
# with no clock gate under it, whose driver has one. Such a tree takes a
# pad (a copy of its root buffer, about 25 ps at SS) in front of its root
# when its earliest flop leads the mean flop of its clock by more than
# pad_lead ps and its latest flop would still stay within pad_lead of it.
set pad_lead 35.0
set pad_delay 25.0
set pads 0

proc slow_arrival {iterm} {
  set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  set found ""
  while {[$paths has_next]} {
    set path [$paths next]
    if {[lindex [$path tag] 1] eq "slow" && ($found eq "" || 1e12 * [$path arrival] > $found)} {
      set found [expr {1e12 * [$path arrival]}]
    }
  }
  $paths finish
  if {$found eq ""} {
    utl::error FLW 73 "no clock arrival at [[$iterm getInst] getName] at SS"
  }
  return $found
}

# Flops below a clock net, and whether a clock gate lies between; each
# buffer's own result goes into the dict named by trees_name
proc clock_walk {net trees_name} {
  upvar $trees_name trees
  set flops {}
  set gated 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^BUF} $master]} {
      lassign [clock_walk [[$inst findITerm Y] getNet] trees] below below_gated
      dict set trees [$inst getName] [list $inst $below $below_gated $net]
    } elseif {[string match ICG* $master]} {
      lassign [clock_walk [[$inst findITerm GCLK] getNet] trees] below
      set below_gated 1
    } elseif {[regexp {^(SDF|DFF)} $master]} {
      set below [list $iterm]
      set below_gated 0
    } else {
      continue
    }
    lappend flops {*}$below
    set gated [expr {$gated || $below_gated}]
  }
  return [list $flops $gated]
}

proc early_register_trees {} {
  global block pad_lead pad_delay
  set early {}
  sta::worst_slack_cmd max
  foreach clock {clk host_clk} {
    set trees [dict create]
    lassign [clock_walk [[$block findBTerm $clock] getNet] trees] flops
    set mean [expr {[tcl::mathop::+ {*}[lmap iterm $flops { slow_arrival $iterm }]] / [llength $flops]}]
    dict for {name tree} $trees {
      lassign $tree root below gated input
      if {$gated} {
        continue
      }
      set driver [$input getFirstOutput]
      if {$driver ne "NULL"} {
        set driver_name [[$driver getInst] getName]
        if {![dict exists $trees $driver_name] || ![lindex [dict get $trees $driver_name] 2]} {
          continue
        }
      }
      set times [lmap iterm $below { slow_arrival $iterm }]
      set lead [expr {$mean - [tcl::mathfunc::min {*}$times]}]
      set lag [expr {[tcl::mathfunc::max {*}$times] - $mean}]
      puts [format "eco: %s register tree %s, %d flops, %.1f ps ahead of the mean flop to %.1f ps behind" $clock $name [llength $below] $lead $lag]
      if {$lead > $pad_lead && $lag + $pad_delay < $pad_lead} {
        lappend early $root
      }
    }
  }
  return $early
}

set early_trees [early_register_trees]
puts $report "clock tree    [llength $early_trees] register trees lead the mean flop by over $pad_lead ps at SS"

# Nothing to repair, or the repair left out (ECO_REPAIR=0, for a routed
# database whose router markers would make the ECO's routing pass as long
# as the first): the routed database passes on
set repair [expr {![info exists ::env(ECO_REPAIR)] || $::env(ECO_REPAIR) ne "0"}]
if {!$repair || ($setup >= $eco_setup_margin && $hold >= 0 && $electrical == 0 && $route_markers == 0 && [llength $early_trees] == 0)} {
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

# Pad the early register trees
# The trunk net that feeds a pad is timed on its estimate until it is routed
# again. Kept on its routed wires, the SPEF that it no longer fits dropped
# the wire to the new pads, and the padded trees read up to 11 ps earlier
# than before on flow-9. The estimate reads about 14 ps faster than the
# routed wire, so one pass only: a second one padded a tree that was not
# early, in a scratch session on flow-9's routed database.
foreach root $early_trees {
  set pad [odb::dbInst_create $block [$root getMaster] clk_eco_pad_$pads]
  set net [odb::dbNet_create $block clk_eco_pad_${pads}_out]
  $net setSigType CLOCK
  set input [[$root findITerm A] getNet]
  if {[lsearch -exact $estimated_nets [$input getName]] < 0} {
    lappend estimated_nets [$input getName]
  }
  [$pad findITerm A] connect $input
  [$pad findITerm Y] connect $net
  [$root findITerm A] connect $net
  $pad setLocation {*}[$root getLocation]
  $pad setPlacementStatus PLACED
  incr pads
}
if {$pads > 0} {
  read_parasitics
  read_constraints
  set_propagated_clock [all_clocks]
  set early_trees [early_register_trees]
}
puts $report "clock tree    $pads pads in front of early register trees, [llength $early_trees] trees still early"

# Slow nets' drivers are not sized up here: run eco-4 sized 17 of them up
# to BUFx24 in place (flow/electrical.tcl of 576fa4c), and once their nets
# and those of their neighbours were routed again, 348 pins stood over the
# Liberty slew limit, against 108 on eco-1 (run record flow-7, eco-4).

# Slew, capacitance and fanout on the routed wires
# On eco-1 the repair put BUFx24 load_slew buffers on two broadcast nets (57
# and 95 loads), judged on placement estimates, and their routed wires then
# carried 69 sign-off slew misses up to 0.573 ns, against 33 up to 0.336 ns
# with the ECO left out (flow-7). Nets with more than broadcast_loads loads,
# and the nets split below, are held dont_touch through this repair only.
set broadcast_loads 40
set held {}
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
    lappend held $net
  }
}
puts $report "design        [llength $held] nets over $broadcast_loads loads held from repair_design"

# Split slow nets by location
# A signal net whose routed wires bring a load over split_slew ps is split.
# Its loads are cut in halves across the wider side of their box until each
# group spans at most split_span um (width plus height) and split_loads
# loads, and each group gets a BUFx6f at its middle, driven by the net. On
# flow-9 the previous cut, along x alone, left one scan-enable group of 29
# loads over 36 x 31 um whose far clock-gate SE pins read 0.49 ns at SS, and
# two command-path buffers (13 and 12 loads over up to 46 x 35 um) were never
# split because they were not held, with loads at 0.34 ns. On a net of
# broadcast_loads loads or fewer, the group nearest the driver stays on it
# when its middle lies within split_span um, so that those loads gain no
# buffer delay.
set split_slew 280.0
set split_span 25.0
set split_loads 32
set split_cell BUFx6f_ASAP7_75t_L
set dbu [$block getDbUnitsPerMicron]

proc load_groups {loads span most} {
  global dbu
  set xs [lmap load $loads { lindex $load 0 }]
  set ys [lmap load $loads { lindex $load 1 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $loads] <= $most && ($width + $height) <= $span * $dbu} {
    return [list $loads]
  }
  set loads [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $loads]
  set half [expr {[llength $loads] / 2}]
  return [concat [load_groups [lrange $loads 0 [expr {$half - 1}]] $span $most] \
    [load_groups [lrange $loads $half end] $span $most]]
}

set split_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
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
foreach net [concat $held $split_nets] {
  $net setDoNotTouch 1
}
set before_design [llength [$block getInsts]]
repair_design -verbose
foreach net [concat $held $split_nets] {
  $net setDoNotTouch 0
}

set split_buffers 0
set kept_loads 0
set widest 0.0
foreach net $split_nets {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set box [[$iterm getInst] getBBox]
      lappend loads [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
        "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
  }
  set groups [load_groups $loads $split_span $split_loads]

  # Find the group nearest the driver
  set stay -1
  set driver [$net getFirstOutput]
  if {[llength $loads] <= $broadcast_loads && $driver ne "NULL"} {
    lassign [$driver getAvgXY] found driver_x driver_y
    set nearest ""
    set index 0
    foreach members $groups {
      set x [expr {[tcl::mathop::+ {*}[lmap load $members { lindex $load 0 }]] / [llength $members]}]
      set y [expr {[tcl::mathop::+ {*}[lmap load $members { lindex $load 1 }]] / [llength $members]}]
      set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
      if {$distance <= $split_span * $dbu && ($nearest eq "" || $distance < $nearest)} {
        set nearest $distance
        set stay $index
      }
      incr index
    }
  }

  # Put every other group behind a buffer at its middle
  set name [$net getName]
  set index 0
  foreach members $groups {
    set xs [lmap load $members { lindex $load 0 }]
    set ys [lmap load $members { lindex $load 1 }]
    set span [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu}]
    set widest [expr {max($widest, $span)}]
    if {$index == $stay} {
      incr kept_loads [llength $members]
      incr index
      continue
    }
    set x [expr {double([tcl::mathop::+ {*}$xs]) / [llength $members] / $dbu}]
    set y [expr {double([tcl::mathop::+ {*}$ys]) / [llength $members] / $dbu}]
    set pins [lmap load $members { sta::find_pin [lindex $load 2] }]
    insert_buffer -buffer_cell $split_cell -load_pins $pins -location [list $x $y] \
      -buffer_name split_${split_buffers} -net_name ${name}_split_$index
    incr split_buffers
    incr index
  }
  lappend estimated_nets $name
}
puts $report [format "design        %d nets with a load over %.0f ps split by location, %d buffers, %d loads kept on their drivers, widest group %.1f um" \
  [llength $split_nets] $split_slew $split_buffers $kept_loads $widest]
read_parasitics
puts $report "design        [expr {[llength [$block getInsts]] - $before_design}] cells added"
puts $report "electrical    [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}] slew and capacitance misses left on estimates"

# Setup: on flow-5 the worst routed paths ran through weak LVT gates on long
# routed wires (a NAND2x1 at 200 ps into 13.7 fF) and a 78-load buffer, which
# the SLVT swap alone left at -71.0 ps. The resizer's whole repair (sizing,
# buffering, pin swap, cloning and SLVT twins) runs first; the path swap then
# takes what is left, under the share's aim.
# The split nets and their groups' nets are held through it, so that no
# unbuffering takes a split buffer back out.
set split_held {}
foreach net $split_nets {
  lappend split_held $net
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match split_* [$inst getName]]} {
      lappend split_held [[$inst findITerm Y] getNet]
    }
  }
}
foreach net $split_held {
  $net setDoNotTouch 1
}
lassign [count_cells] cells fast_before
set before_setup [llength [$block getInsts]]
unset_dont_use $fast_dont_use
repair_timing -setup -setup_margin $eco_setup_margin -verbose
set_dont_use $fast_dont_use
foreach net $split_held {
  $net setDoNotTouch 0
}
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
