# Symi-DE clock tree report: flop insertion of clk at the slow corner, and
# where the gated trees lose time below their gates
#
# Judges a tree before detailed routing. On flow-7, placement estimates put
# the latest clk flop at 566 ps, global-route wires at 641 ps, and the
# extracted routed wires at 659 ps, so a tree is judged on global-route
# wires. With TREE_SPEF the routed wires are read instead.
#
# Environment: BUILD_DIR and THREADS as for the flow, TREE_DB (database),
# TREE_SPEF (optional), TREE_REPORT (optional file for the report).
# Usage: openroad -exit -no_init scripts/tree_report.tcl
# This is a report, not a check: it passes no judgement and fails only when
# it cannot measure.

source flow/common.tcl
source flow/names.tcl
set ::clock_tree_built 1
open_stage $::env(TREE_DB)
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
set lines {}
proc say {line} {
  global lines
  puts "tree_report: $line"
  lappend lines $line
}

proc sta_pin {inst_name pin_name} {
  set pin [sta::find_pin "$inst_name/$pin_name"]
  if {$pin eq "NULL" || $pin eq ""} {
    error "tree_report: no pin $inst_name/$pin_name"
  }
  return $pin
}

proc arrival {pin} {
  set value [get_property $pin arrival_max_rise]
  if {$value eq ""} {
    error "tree_report: no arrival at [get_full_name $pin]"
  }
  return $value
}

# Insertion of every clk flop: range, mean, percentiles and the latest
proc insertion {label} {
  set rows {}
  foreach pin [all_registers -clock clk -clock_pins] {
    set cell [get_name [get_lib_cells -of_objects [$pin instance]]]
    if {![regexp {^(SDF|DFF)} $cell]} {
      continue
    }
    lappend rows [list [arrival $pin] [get_full_name $pin]]
  }
  if {[llength $rows] == 0} {
    error "tree_report: no clk flops"
  }
  set rows [lsort -real -index 0 $rows]
  set total 0.0
  foreach row $rows {
    set total [expr {$total + [lindex $row 0]}]
  }
  set count [llength $rows]
  say [format "%s: %d clk flops, insertion %.1f to %.1f ps, mean %.1f, 1st percentile %.1f, 99th %.1f" \
    $label $count [lindex $rows 0 0] [lindex $rows end 0] [expr {$total / $count}] \
    [lindex $rows [expr {$count / 100}] 0] [lindex $rows [expr {$count * 99 / 100}] 0]]
  foreach row [lrange $rows end-4 end] {
    say [format "  late %.1f %s" {*}$row]
  }
}

# Below each gate: its first buffer's output, each buffer that this drives,
# their distance, the arrival and slew at the buffer's input and output
proc gated_stages {} {
  global block
  set rows {}
  foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} {
      continue
    }
    foreach first_iterm [[[$gate findITerm GCLK] getNet] getITerms] {
      set first [$first_iterm getInst]
      if {![$first_iterm isInputSignal] || ![regexp {^BUF} [[$first getMaster] getName]]} {
        continue
      }
      set first_out [arrival [sta_pin [$first getName] Y]]
      lassign [$first getLocation] fx fy
      foreach leaf_iterm [[[$first findITerm Y] getNet] getITerms] {
        set leaf [$leaf_iterm getInst]
        if {![$leaf_iterm isInputSignal] || ![regexp {^BUF} [[$leaf getMaster] getName]]} {
          continue
        }
        set in [sta_pin [$leaf getName] A]
        set out [sta_pin [$leaf getName] Y]
        lassign [$leaf getLocation] x y
        set distance [ord::dbu_to_microns [expr {abs($x - $fx) + abs($y - $fy)}]]
        lappend rows [list [arrival $out] [$leaf getName] [[$leaf getMaster] getName] $distance \
          [expr {[arrival $in] - $first_out}] [get_property $in slew_max_rise] [expr {[arrival $out] - [arrival $in]}]]
      }
    }
  }
  if {[llength $rows] == 0} {
    error "tree_report: no buffers below the clock gates"
  }
  say "leaf buffers below the gates' first buffers: [llength $rows]"
  say "latest: output arrival, buffer, cell, um from the first buffer, wire delay, input slew, cell delay (ps)"
  foreach row [lrange [lsort -real -index 0 -decreasing $rows] 0 9] {
    say [format "  %.1f %s %s %.1f %.1f %.1f %.1f" {*}$row]
  }
  set bins [dict create]
  foreach row $rows {
    dict lappend bins [expr {int([lindex $row 3] / 20) * 20}] $row
  }
  foreach bin [lsort -integer [dict keys $bins]] {
    set members [dict get $bins $bin]
    set wire 0.0
    set worst 0.0
    foreach row $members {
      set wire [expr {$wire + [lindex $row 4]}]
      set worst [expr {max($worst, [lindex $row 4])}]
    }
    say [format "  %3d to %3d um: %4d leaf buffers, wire delay mean %.1f ps, worst %.1f ps" \
      $bin [expr {$bin + 20}] [llength $members] [expr {$wire / [llength $members]}] $worst]
  }
  set cells [dict create]
  foreach row $rows {
    dict lappend cells [lindex $row 2] [lindex $row 6]
  }
  dict for {cell delays} $cells {
    say [format "  %s: %d leaf buffers, cell delay mean %.1f ps" $cell [llength $delays] \
      [expr {[tcl::mathop::+ {*}$delays] / [llength $delays]}]]
  }
}

# Clock-pin slew at the corner loaded (slow). Sign-off's limit is 60 ps at
# TT; on flow-7's routed wires a pin at 55 ps at TT read about 70 ps at SS
# (run clock-2), so pins over 70 ps here are counted.
proc clock_pin_slews {} {
  set rows {}
  foreach pin [all_registers -clock_pins] {
    set rise [get_property $pin slew_max_rise]
    set fall [get_property $pin slew_max_fall]
    if {$rise eq "" || $fall eq ""} {
      error "tree_report: no slew at [get_full_name $pin]"
    }
    lappend rows [list [expr {max($rise, $fall)}] [get_full_name $pin]]
  }
  if {[llength $rows] == 0} {
    error "tree_report: no register clock pins"
  }
  set rows [lsort -real -index 0 -decreasing $rows]
  set over 0
  foreach row $rows {
    if {[lindex $row 0] > 70.0} {
      incr over
    }
  }
  say [format "clock pins over 70 ps at the slow corner: %d of %d" $over [llength $rows]]
  foreach row [lrange $rows 0 4] {
    say [format "  %.1f %s" {*}$row]
  }
}

if {[info exists ::env(TREE_SPEF)] && $::env(TREE_SPEF) ne ""} {
  rename_clashing_nets $block
  read_spef $::env(TREE_SPEF)
  insertion "routed wires ([file tail $::env(TREE_SPEF)])"
  gated_stages
  clock_pin_slews
} else {
  estimate_parasitics -placement
  insertion "placement estimates"
  foreach {layer adjustment} $routing_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -congestion_iterations 50 -allow_congestion
  estimate_parasitics -global_routing
  insertion "global-route wires"
  gated_stages
  clock_pin_slews
}

if {[info exists ::env(TREE_REPORT)] && $::env(TREE_REPORT) ne ""} {
  set channel [open $::env(TREE_REPORT) w]
  puts $channel [join $lines \n]
  close $channel
}
