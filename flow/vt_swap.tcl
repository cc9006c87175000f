# Symi-DE setup repair on the extracted routed wires, by SLVT twins alone
#
# A twin has its LVT cell's outline and pins, so every wire stays as it was
# routed and the extracted parasitics stay exact. This repair therefore
# judges the real wires, where the ECO stage judges the nets that it
# touches on placement estimates (run eco-1: +11.5 ps on its estimates,
# -24.5 ps once routed and extracted). Nothing is routed again.
#
# Three kinds of cell take their twins, in this order:
# - the LVT drivers of nets with a load over 300 ps of slew at SS (limit
#   320 ps), registers, clock gates and clock drivers left out;
# - the cells of setup paths under the margin (swap.tcl), which leaves
#   registers, clock gates and clock drivers out;
# - where paths stay under the margin, their launching and capturing
#   registers (SDFHx1 and the other scan and plain flops), and then the
#   cells of the paths that this makes the worst. At 1,111 ps on eco-1's
#   wires the path swap alone stopped at -20.8 ps, with no LVT cell that
#   has a twin left on the worst paths but their registers (run record
#   vt-swap-1).
# The clock tree keeps its flavor. On eco-1's routed wires, SLVT twins of
# the six leaf buffers behind the 13 clock pins over 57 ps at TT left 12 of
# them over it (run record vt-swap-1): their slew comes from the slow input
# over the long first net below the gate (run clock-2), not from the leaf.
# The clock-pin slew at TT is counted before and after.
# A swap makes its cell faster on every path through it, so a hold path
# through a swapped cell can fall under its margin; such swaps are taken
# back, in up to six passes, until no hold path under the floor runs
# through a swapped cell. A path's pins include its launch clock's buffers,
# so a swapped leaf that launches a hold path under the floor goes back too.
#
# Hold misses that are left under sign-off's limit of 0 ps (the ECO's hold
# repair judges its new nets on placement estimates: run eco-4 routed at
# -0.5 ps at FF) each get a delay cell in front of their endpoint, where the
# endpoint's setup slack allows it. Only then is anything routed again: the stage writes its database
# with the delay cells' nets unrouted (NAME_placed.odb beside VT_SWAP_DB),
# and eco_route.sh routes them in sessions of their own, as in the ECO
# stage; with no delay cell it writes VT_SWAP_DB itself.
#
# Settings from the environment (defaults for the flow's stage):
#   VT_SWAP_START   routed database          $build/eco.odb
#   VT_SWAP_SPEF    its extracted SPEF       $build/eco.spef
#   VT_SWAP_DB      database written         $build/vt_swap.odb
#   VT_SWAP_LABEL   report name              vt_swap (reports/NAME.txt)
#   VT_SWAP_MARGIN  setup margin in ps       10
#   VT_SWAP_SHARE   most cells swapped, as a share of the cells (taps and
#                   fill not counted)          the SLVT aim's room (swap.tcl)

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] swap.tcl]
source [file join [file dirname [info script]] names.tcl]
source [file join [file dirname [info script]] reroute.tcl]

proc vt_swap_setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}
set start [vt_swap_setting VT_SWAP_START $build/eco.odb]
set spef [vt_swap_setting VT_SWAP_SPEF $build/eco.spef]
set result [vt_swap_setting VT_SWAP_DB $build/vt_swap.odb]
set label [vt_swap_setting VT_SWAP_LABEL vt_swap]
set margin [vt_swap_setting VT_SWAP_MARGIN 10]
# Hold paths under this slack in ps may not run through a swapped cell.
# Sign-off's limit is 0 ps, with the SDC's uncertainty at each corner.
set hold_floor 2.0
# Slew in ps over which a load at SS has its driver swapped, and sign-off's
# limit on clock pins at TT, which is counted
set load_slew_aim 300.0
set clock_pin_slew_limit 60.0

# The routed database with the SPEF's net names (names.tcl), three corners
# (the typical one for the clock-pin slew),
# and the flow's constraints, which leave the scan enable free, so that
# capture and shift paths are timed together. The SPEF comes first: the
# constraints count the port budgets from the register nearest the mean
# clock arrival (at_mean_arrival), chosen when they are read. Read before
# the SPEF, on run detour-1's routed database, they chose a register at
# 487.7 ps where the one at the mean on the routed wires is at 518.9 ps, and
# the stage read +13.5 ps where the same wires gave -1.7 ps on the
# tx_desc_ready paths once the constraints were read after the SPEF.
read_db $start
set block [ord::get_db_block]
rename_clashing_nets $block
read_corners {slow SS typical TT fast FF}
source $platform_dir/setRC.tcl
foreach corner {slow typical fast} {
  read_spef -corner $corner $spef
}
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# Slew in ps at one corner of a pin, the larger of rise and fall
proc corner_slew {pin corner} {
  utl::teeStringBegin
  report_slews -scenes $corner $pin
  set line [string trim [utl::teeStringEnd]]
  if {![regexp {\s\S+\s+([-0-9.]+):([-0-9.]+)\s+\S+\s+([-0-9.]+):([-0-9.]+)$} $line -> rise_min rise_max fall_min fall_max]} {
    error "vt_swap: unreadable slew line '$line'"
  }
  return [expr {max($rise_max, $fall_max)}]
}

# Clock pins over the limit at TT, found among those over it at any corner
proc slow_clock_pins {limit} {
  set pins {}
  foreach pin [all_registers -clock_pins] {
    if {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall]) <= $limit} {
      continue
    }
    if {[corner_slew $pin typical] > $limit} {
      lappend pins $pin
    }
  }
  return $pins
}

# The LVT driver of a pin's net, if it has an SLVT twin and is no register
# or clock gate; otherwise an empty string
proc lvt_driver {pin} {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    return ""
  }
  set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
  if {[llength $driver] != 1 || [$driver is_top_level_port]} {
    return ""
  }
  set inst [$driver instance]
  if {![regexp {^(.*)_ASAP7_75t_L$} [get_property $inst ref_name] -> stem] || [regexp {^(SDF|DFF|ICG|TAP)} $stem]} {
    return ""
  }
  if {[[ord::get_db] findMaster ${stem}_ASAP7_75t_SL] eq "NULL"} {
    return ""
  }
  return [list [get_full_name $inst] ${stem}_ASAP7_75t_SL]
}

# Signal loads over the limit at any corner
proc slow_loads {limit} {
  set pins {}
  foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin direction] ne "input"} {
      continue
    }
    set rise [get_property $pin slew_max_rise]
    set fall [get_property $pin slew_max_fall]
    if {$rise ne "" && $fall ne "" && max($rise, $fall) > $limit} {
      lappend pins $pin
    }
  }
  return $pins
}

file mkdir $build/reports
set report [open $build/reports/$label.txt w]
proc vt_swap_slack {stage} {
  global report
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set total [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
  set hold_slow [sta::time_sta_ui [sta::worst_slack_scene slow min]]
  set hold_fast [sta::time_sta_ui [sta::worst_slack_scene fast min]]
  lassign [count_cells] cells fast_cells
  set line [format "%-10s setup WNS %8.1f ps  TNS %10.1f ps  hold WNS %7.1f ps slow %7.1f ps fast  SLVT %d of %d (%.2f%%)" \
    $stage $setup $total $hold_slow $hold_fast $fast_cells $cells [expr {100.0 * $fast_cells / $cells}]]
  puts $report $line
  puts "$::label: $line"
  flush $report
  return $setup
}
puts $report "clk period $clk_period ps, setup margin $margin ps, hold floor $hold_floor ps"
puts $report "start      $start"
vt_swap_slack "routed"

# What each cell was before
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

# The budget of swaps: the SLVT aim's room, and the share if one is given
lassign [count_cells] cells fast_cells
set budget [expr {int($slvt_aim * $cells) - $fast_cells}]
set share [vt_swap_setting VT_SWAP_SHARE ""]
if {$share ne ""} {
  set budget [expr {min($budget, int($share * $cells))}]
}
puts $report "budget     $budget cells"

puts $report "clock pins [llength [slow_clock_pins $clock_pin_slew_limit]] over $clock_pin_slew_limit ps at TT"

# Drivers of slow loads
puts $report "electrical [sta::max_slew_violation_count] pins over the Liberty slew limit"
set loads [slow_loads $load_slew_aim]
set drivers [dict create]
foreach pin $loads {
  set twin [lvt_driver $pin]
  if {$twin ne "" && ![drives_clock [get_cells [lindex $twin 0]]]} {
    dict set drivers {*}$twin
  }
}
dict for {name master} $drivers {
  replace_cell $name $master
}
puts $report "loads      [llength $loads] over $load_slew_aim ps, [dict size $drivers] LVT drivers swapped; [llength [slow_loads $load_slew_aim]] loads over it after the swap"
puts $report "           [sta::max_slew_violation_count] pins over the Liberty slew limit after the swap"

# Setup paths under the margin. Each call of swap_failing_paths takes four
# rounds of each failing endpoint's worst path; once those are swapped, the
# next path to the same endpoint may be the worst, so the calls repeat while
# they swap cells and setup is under the margin. On eco-1's wires at
# 1,111 ps a single call left -21.2 ps on paths with six LVT cells still on
# them (run record vt-swap-1).
set swapped_count [dict size $drivers]
for {set call 1} {$call <= 5} {incr call} {
  set made [swap_failing_paths [expr {$budget - $swapped_count}] $margin $label]
  incr swapped_count $made
  if {$made == 0 || [sta::time_sta_ui [sta::worst_slack_cmd max]] >= $margin} {
    break
  }
}
vt_swap_slack "swapped"

# Registers of the paths still under the margin
proc swap_failing_registers {budget margin} {
  global setup_swap_endpoints
  set chosen [dict create]
  foreach end [find_timing_paths -path_delay max -group_path_count $setup_swap_endpoints -endpoint_path_count 1 -slack_max $margin -sort_by_slack] {
    foreach pin [[$end path] pins] {
      if {[$pin is_top_level_port]} {
        continue
      }
      set inst [$pin instance]
      if {![regexp {^((SDF|DFF)[^_]*)_ASAP7_75t_L$} [get_property $inst ref_name] -> stem]} {
        continue
      }
      if {[[ord::get_db] findMaster ${stem}_ASAP7_75t_SL] ne "NULL"} {
        dict set chosen [get_full_name $inst] ${stem}_ASAP7_75t_SL
      }
    }
  }
  set swapped 0
  dict for {name twin} $chosen {
    if {$swapped >= $budget} {
      break
    }
    replace_cell $name $twin
    incr swapped
  }
  return $swapped
}
if {[sta::time_sta_ui [sta::worst_slack_cmd max]] < $margin} {
  set registers [swap_failing_registers [expr {$budget - $swapped_count}] $margin]
  incr swapped_count $registers
  puts $report "registers  $registers launching and capturing registers of paths under the margin swapped"
  for {set call 1} {$call <= 5} {incr call} {
    set made [swap_failing_paths [expr {$budget - $swapped_count}] $margin $label]
    incr swapped_count $made
    if {$made == 0 || [sta::time_sta_ui [sta::worst_slack_cmd max]] >= $margin} {
      break
    }
  }
  vt_swap_slack "registers"
}

# The cells that this stage swapped
proc swapped_now {} {
  global before block
  set swapped [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] ne [[$inst getMaster] getName]} {
      dict set swapped $name [dict get $before $name]
    }
  }
  return $swapped
}

# Take back the swaps on hold paths under the floor, at both corners
set taken_back 0
for {set pass 1} {$pass <= 6} {incr pass} {
  set swapped [swapped_now]
  set back [dict create]
  foreach corner {slow fast} {
    foreach end [find_timing_paths -path_delay min -corner $corner -group_path_count 100000 -endpoint_path_count 1 -slack_max $hold_floor] {
      foreach pin [[$end path] pins] {
        if {[$pin is_top_level_port]} {
          continue
        }
        set name [get_full_name [$pin instance]]
        if {[dict exists $swapped $name]} {
          dict set back $name [dict get $swapped $name]
        }
      }
    }
  }
  puts $report "hold pass $pass: [dict size $back] swapped cells on hold paths under $hold_floor ps"
  if {[dict size $back] == 0} {
    break
  }
  dict for {name master} $back {
    replace_cell $name $master
    incr taken_back
  }
}
if {[dict size $back] > 0} {
  utl::warn FLW 70 "$label: swapped cells still lie on hold paths under $hold_floor ps after six passes"
}
set kept [dict size [swapped_now]]
puts $report "swaps      $swapped_count made, $taken_back taken back for hold, $kept kept"
vt_swap_slack "final"

# Hold misses left: a delay cell in front of each endpoint under 0 ps at
# either corner, if its setup slack is over 80 ps (an HB cell takes 20 to
# 50 ps at SS)
set hold_ends [dict create]
foreach corner {slow fast} {
  foreach end [find_timing_paths -path_delay min -corner $corner -group_path_count 1000 -endpoint_path_count 1 -slack_max 0.0] {
    set pin [lindex [[$end path] pins] 0]
    if {![$pin is_top_level_port]} {
      dict set hold_ends [get_full_name $pin] $pin
    }
  }
}
set delay_cells {}
set hold_left {}
dict for {name pin} $hold_ends {
  set setup [find_timing_paths -path_delay max -to $pin -group_path_count 1 -endpoint_path_count 1]
  if {[llength $setup] == 0 || [sta::time_sta_ui [[lindex $setup 0] slack]] < 80.0} {
    lappend hold_left $name
    continue
  }
  lappend delay_cells $name
}
puts $report "hold ends  [dict size $hold_ends] endpoints under 0 ps; [llength $delay_cells] get a delay cell, [llength $hold_left] have too little setup slack: $hold_left"
if {[llength $delay_cells] > 0} {
  set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
  remove_fillers
  global_route -start_incremental
  # insert_buffer adds a number of its own to the name that it is given
  # (vt_swap_hold_1 became vt_swap_hold_122154 on run eco-7), so the new
  # cells are found by comparing the instances before and after. Looked up
  # by the given name, none was found, every cell was locked, and detailed
  # placement moved none of them (DPL-0033 on 17 cells off the sites).
  set index 0
  set names_before [dict create]
  foreach inst [$block getInsts] {
    dict set names_before [$inst getName] 1
  }
  foreach name $delay_cells {
    incr index
    set pin [dict get $hold_ends $name]
    set inst_name "${label}_hold_$index"
    insert_buffer -load_pins [list $pin] -buffer_cell HB2xp67_ASAP7_75t_L -buffer_name $inst_name -net_name "${label}_hold_net_$index"
    puts $report "delay cell $inst_name (HB2xp67) in front of $name"
  }
  set added {}
  foreach inst [$block getInsts] {
    if {![dict exists $names_before [$inst getName]]} {
      lappend added $inst
    }
  }
  if {[llength $added] != [llength $delay_cells]} {
    utl::error FLW 73 "$label: [llength $added] new cells for [llength $delay_cells] delay cells"
  }
  # Legalize the new cells only
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $added} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  set cells [reroute_cells $block $added]
  set touched [dict create]
  dict for {name inst} $cells {
    reroute_touch touched $inst
  }
  reroute_unroute $touched
  puts $report "rerouted   [dict size $touched] nets of [llength $added] delay cells and [expr {[dict size $cells] - [llength $added]}] neighbours"
  global_route -end_incremental -allow_congestion
}

puts $report "clock pins [llength [slow_clock_pins $clock_pin_slew_limit]] over $clock_pin_slew_limit ps at TT at the end"
puts $report "electrical [sta::max_slew_violation_count] pins over the Liberty slew limit at the end"

# The ten worst setup endpoints left
puts $report "worst setup endpoints left:"
set ends {}
foreach end [find_timing_paths -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack] {
  lappend ends [list [sta::time_sta_ui [$end slack]] [get_full_name [lindex [[$end path] pins] 0]]]
}
foreach end [lrange [lsort -real -index 0 $ends] 0 9] {
  puts $report [format "  %8.1f ps  %s" {*}$end]
}
if {[llength $delay_cells] > 0} {
  puts $report "timing after the delay cells: see the final stage's report, once they are routed"
  close $report
  write_db [file rootname $result]_placed.odb
} else {
  close $report
  write_db $result
}
