# Symi-DE clock tree

source [file join [file dirname [info script]] common.tcl]

open_stage $build/place.odb
set block [ord::get_db_block]

# Clock wires: open_stage's model has the resistance of M5, the layer that
# the tree is routed on, and the routed length of global routing

# Take the memories' clock pins off their nets, so that the tree builder
# balances only registers. A separate macro tree would clock the memories
# well ahead of the registers around them.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in $macro_clock_pins && [$iterm getNet] ne "NULL"} {
      lappend macro_clocks $iterm [[$iterm getNet] getName]
      $iterm disconnect
    }
  }
}
puts "cts: [expr {[llength $macro_clocks] / 2}] memory clock pins taken off the clock nets"

# Build the clk trunk
source [file join [file dirname [info script]] trunk.tcl]

# Build the trees below the taps and gates, and the host_clk tree
# The builder splits -clk_nets at spaces, so pass the names joined. As a Tcl
# list, the gated nets with brackets in their names come braced and unfound.
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -clk_nets [join $tree_nets] \
  -sink_clustering_enable -repair_clock_nets -apply_ndr none -dont_use_dummy_load

# Drop the tap buffers
# Each now drives only the builder's root buffers beside it, which the half
# buffers can drive as well.
set tap_roots {}
foreach name $tap_nets {
  set tap [$block findInst $name]
  set tap_net [$block findNet $name]
  set half_net [[$tap findITerm A] getNet]
  foreach iterm [$tap_net getITerms] {
    if {[$iterm isInputSignal]} {
      dict lappend tap_roots $name [$iterm getInst]
      $iterm connect $half_net
    }
  }
  odb::dbInst_destroy $tap
  odb::dbNet_destroy $tap_net
}

# The nets of a tree that drive register clock pins, below a net of the tree
proc leaf_nets {net} {
  set leaves {}
  set registers 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[regexp {^(BUF|INV)} [$master getName]]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend leaves {*}[leaf_nets [$out getNet]]
        }
      }
    } elseif {[[$iterm getMTerm] getName] eq "CLK" && [regexp {^(SDF|DFF)} [$master getName]]} {
      set registers 1
    }
  }
  if {$registers} {
    lappend leaves $net
  }
  return $leaves
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Hang each memory on the register tree: a buffer like the nearest leaf
# buffer, on that buffer's own input, drives the memory's clock pins. The
# memory then sees a leaf's arrival without loading the leaf's registers.
set by_macro [dict create]
foreach {iterm name} $macro_clocks {
  dict lappend by_macro [[$iterm getInst] getName] $iterm $name
}
set added 0
dict for {macro pins} $by_macro {
  lassign $pins iterm name
  set leaves [leaf_nets [$block findNet $name]]
  if {[llength $leaves] == 0} {
    utl::error FLW 40 "no register tree below $name for $macro"
  }
  set pin_box [$iterm getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set best ""
  foreach leaf $leaves {
    set driver [driver_of $leaf]
    if {$driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]]} {
      continue
    }
    set box [$driver getBBox]
    set distance [expr {abs([$box xMin] - $x) + abs([$box yMin] - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $driver
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 42 "no leaf buffer on the register tree below $name for $macro"
  }
  set parent [[$best findITerm A] getNet]
  set buffer [odb::dbInst_create $block [$best getMaster] clkbuf_macro_$added]
  set net [odb::dbNet_create $block clknet_macro_$added]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  foreach {pin_iterm pin_net} $pins {
    $pin_iterm connect $net
  }
  set side [ord::microns_to_dbu [expr {2 * $macro_halo}]]
  set inst_box [[$iterm getInst] getBBox]
  set bx [expr {$x < ([$inst_box xMin] + [$inst_box xMax]) / 2 ? [$inst_box xMin] - $side : [$inst_box xMax] + $side}]
  $buffer setLocation $bx $y
  $buffer setPlacementStatus PLACED
  puts [format "cts: %s clocked by %s, beside %s on %s, %.1f um away" $macro [$buffer getName] [$best getName] [$parent getName] [ord::dbu_to_microns $best_distance]]
  incr added
}

# Spread the clock gates of wide gated trees over their own registers, each
# with the buffer that it drives. The tree builder moves every gate to the
# middle of its registers, and the 256 per-queue gates of the send-queue
# table, whose registers lie bit by bit across the same 100 um, then shared
# one 40 x 10 um spot with their 768 buffers (93% full on flow-4's tree).
# A gate goes onto one of the middle third of its registers by x, chosen by
# the gate's place in name order, and a leaf buffer onto one of the middle
# half of its own.
proc by_x {a b} {
  set ax [lindex [$a getLocation] 0]
  set bx [lindex [$b getLocation] 0]
  return [expr {$ax < $bx ? -1 : ($ax > $bx ? 1 : 0)}]
}

proc instance_names {pattern kind} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [expr {$kind eq "master" ? [[$inst getMaster] getName] : [$inst getName]}]
    if {[string match $pattern $name]} {
      lappend names [$inst getName]
    }
  }
  return [lsort $names]
}

proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [$iterm getInst]
    }
  }
  return $loads
}

set moved 0
set ordinal 0
foreach name [instance_names ICG* master] {
  set gate [$block findInst $name]
  incr ordinal
  set loads [loads_of [[$gate findITerm GCLK] getNet]]
  set registers {}
  set frontier $loads
  while {[llength $frontier] > 0} {
    set inst [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    if {[regexp {^BUF} [[$inst getMaster] getName]]} {
      lappend frontier {*}[loads_of [[$inst findITerm Y] getNet]]
    } else {
      lappend registers $inst
    }
  }
  if {[llength $registers] < 8} {
    continue
  }
  set registers [lsort -command by_x $registers]
  set span [expr {[lindex [[lindex $registers end] getLocation] 0] - [lindex [[lindex $registers 0] getLocation] 0]}]
  if {[ord::dbu_to_microns $span] < 30} {
    continue
  }
  set third [expr {max(1, [llength $registers] / 3)}]
  lassign [[lindex $registers [expr {$third + ($ordinal * 7) % $third}]] getLocation] x y
  $gate setLocation $x $y
  foreach inst $loads {
    if {[regexp {^BUF} [[$inst getMaster] getName]]} {
      $inst setLocation $x $y
    }
  }
  incr moved
}
puts "cts: $moved clock gates moved onto one of their registers"

# Split wide leaf nets of gated trees
# A gate's registers lie bit by bit across up to 100 um, and the tree
# builder gave each small gate one leaf buffer for all of them (clock-pin
# slew up to 171 ps at the typical corner on flow-5). Cut a leaf whose
# registers span more than leaf_span um (width plus height) into groups by
# location, each with its own buffer on the same input net, so that depth
# stays the same. Along the wider side, a register starts a new group when
# it would stretch the group past leaf_span. Cut into groups of equal count
# at 40 um, the send-queue table's leaves kept four to six registers 29 to
# 44 um apart, whose far clock pins read 70 to 92 ps on routed wires at the
# slow corner (run record eco-5); at 25 um in equal counts, one leaf still
# spread three registers over 45 um (run record flow-9).
set leaf_span 25.0

# Drive the split groups with BUFx6f
# Each group holds a few registers within leaf_span. With BUFx12 there,
# flow-6's fullest bin in the send-queue table read 85% at global routing
# (flow-5: 77%), with 122 clock buffers in its 200 um2.
set split_leaf_buffer [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L]

proc median {values} {
  set values [lsort -integer $values]
  return [lindex $values [expr {[llength $values] / 2}]]
}

proc place_at_middle {inst registers} {
  set xs [lmap register $registers { lindex [$register getLocation] 0 }]
  set ys [lmap register $registers { lindex [$register getLocation] 1 }]
  $inst setLocation [median $xs] [median $ys]
  $inst setPlacementStatus PLACED
}

proc by_y {a b} {
  set ay [lindex [$a getLocation] 1]
  set by [lindex [$b getLocation] 1]
  return [expr {$ay < $by ? -1 : ($ay > $by ? 1 : 0)}]
}

# Width plus height in um of the instances' locations
proc span_of {insts} {
  set xs [lmap inst $insts { lindex [$inst getLocation] 0 }]
  set ys [lmap inst $insts { lindex [$inst getLocation] 1 }]
  return [ord::dbu_to_microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
}

set moved 0
set split 0
set added_leaves 0
foreach name [instance_names clkbuf_* instance] {
  set buffer [$block findInst $name]
  set out [[$buffer findITerm Y] getNet]
  set registers [loads_of $out]
  if {[llength $registers] < 2 || [lsearch -regexp [lmap inst $registers { [$inst getMaster] getName }] {^(BUF|ICG)}] >= 0} {
    continue
  }
  if {[lsearch [lmap inst $registers { [$inst getMaster] isBlock }] 1] >= 0} {
    continue
  }
  set driver [driver_of [[$buffer findITerm A] getNet]]
  while {$driver ne "" && [regexp {^BUF} [[$driver getMaster] getName]]} {
    set driver [driver_of [[$driver findITerm A] getNet]]
  }
  if {$driver eq "" || ![string match ICG* [[$driver getMaster] getName]]} {
    continue
  }
  if {[span_of $registers] <= $leaf_span} {
    place_at_middle $buffer $registers
    incr moved
    continue
  }
  set xs [lmap register $registers { lindex [$register getLocation] 0 }]
  set ys [lmap register $registers { lindex [$register getLocation] 1 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set registers [lsort -command [expr {$width >= $height ? "by_x" : "by_y"}] $registers]

  # Group the registers along the wider side
  set groups {}
  set members {}
  foreach register $registers {
    if {[llength $members] > 0 && [span_of [concat $members [list $register]]] > $leaf_span} {
      lappend groups $members
      set members {}
    }
    lappend members $register
  }
  lappend groups $members

  set input [[$buffer findITerm A] getNet]
  set group 0
  foreach members $groups {
    if {$group == 0} {
      $buffer swapMaster $split_leaf_buffer
      place_at_middle $buffer $members
      incr group
      continue
    }
    set leaf [odb::dbInst_create $block $split_leaf_buffer ${name}_leaf_$group]
    set net [odb::dbNet_create $block [$out getName]_leaf_$group]
    $net setSigType CLOCK
    [$leaf findITerm A] connect $input
    [$leaf findITerm Y] connect $net
    foreach register $members {
      foreach iterm [$register getITerms] {
        if {[$iterm getNet] eq $out} {
          $iterm connect $net
        }
      }
    }
    place_at_middle $leaf $members
    incr added_leaves
    incr group
  }
  incr split
}
puts "cts: $split leaf nets of gated trees split with $added_leaves more leaf buffers, $moved leaf buffers moved to the middle of their registers"

# Split the long first nets of gated trees
# Below each clock gate the builder puts one first buffer, which drives the
# gate's leaf buffers spread over its registers. On flow-7's routed wires the
# send-queue table's first nets carried 209 to 230 um of wire for five loads,
# and the far leaf buffers received the clock with 215 to 296 ps of slew
# (run record clock-2), behind every clock pin over 60 ps at TT. A level of
# side buffers at the middle of each half kept the first net's length and
# added a buffer's delay to every gated register (clock-2). Instead, where a
# first buffer's loads lie more than first_span um from it, cut them into two
# halves along the wider side, each half with its own first buffer on the
# gate's output, so that depth stays the same. Each first buffer stands
# halfway from the gate to the middle of its half, and the gate, which then
# drives two buffers apart, is sized to ICGx3 (one site wider than ICGx1).
set first_span 40.0
set split_gate [[ord::get_db] findMaster ICGx3_ASAP7_75t_L]
if {$split_gate eq "NULL"} {
  utl::error FLW 43 "no ICGx3_ASAP7_75t_L for the split first nets"
}
set split_first 0
foreach name [instance_names ICG* master] {
  set gate [$block findInst $name]
  set gclk [[$gate findITerm GCLK] getNet]
  lassign [$gate getLocation] gx gy
  set halved 0
  foreach first [loads_of $gclk] {
    if {![regexp {^BUF} [[$first getMaster] getName]]} {
      continue
    }
    set out [[$first findITerm Y] getNet]
    set leaves [loads_of $out]
    if {[llength $leaves] < 2 || [lsearch -not -regexp [lmap inst $leaves { [$inst getMaster] getName }] {^BUF}] >= 0} {
      continue
    }
    lassign [$first getLocation] fx fy
    set far 0
    foreach leaf $leaves {
      lassign [$leaf getLocation] lx ly
      set far [expr {max($far, abs($lx - $fx) + abs($ly - $fy))}]
    }
    if {[ord::dbu_to_microns $far] <= $first_span} {
      continue
    }
    set xs [lmap leaf $leaves { lindex [$leaf getLocation] 0 }]
    set ys [lmap leaf $leaves { lindex [$leaf getLocation] 1 }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set leaves [lsort -command [expr {$width >= $height ? "by_x" : "by_y"}] $leaves]
    set half [expr {[llength $leaves] / 2}]
    set twin [odb::dbInst_create $block [$first getMaster] [$first getName]_half]
    set net [odb::dbNet_create $block [$out getName]_half]
    $net setSigType CLOCK
    [$twin findITerm A] connect $gclk
    [$twin findITerm Y] connect $net
    foreach leaf [lrange $leaves $half end] {
      [$leaf findITerm A] connect $net
    }
    foreach {buffer members} [list $first [lrange $leaves 0 [expr {$half - 1}]] $twin [lrange $leaves $half end]] {
      set mx [median [lmap leaf $members { lindex [$leaf getLocation] 0 }]]
      set my [median [lmap leaf $members { lindex [$leaf getLocation] 1 }]]
      $buffer setLocation [expr {($gx + $mx) / 2}] [expr {($gy + $my) / 2}]
      $buffer setPlacementStatus PLACED
    }
    incr halved
    incr split_first
  }
  if {$halved > 0} {
    $gate swapMaster $split_gate
  }
}
puts "cts: $split_first first nets of gated trees cut into halves, each with its own first buffer"

# Pad the register trees of the taps
# The builder balances neither the taps nor a tap's register tree against
# its gated trees, where a register waits for the gate and two more buffers.
# At the slow corner, add a buffer in front of a tap's register tree while
# its registers lead the mean gated register by more than half a buffer
# (15 ps), at most four times.
proc registers_below {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^BUF} $master]} {
      lappend found {*}[registers_below [[$inst findITerm Y] getNet]]
    } elseif {[string match ICG* $master]} {
      lappend found {*}[registers_below [[$inst findITerm GCLK] getNet]]
    } elseif {[regexp {^(SDF|DFF)} $master]} {
      lappend found $inst
    }
  }
  return $found
}

proc mean_arrival {registers} {
  set total 0.0
  foreach inst $registers {
    set total [expr {$total + [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]}]
  }
  return [expr {$total / [llength $registers]}]
}

# Sort the taps' roots into register trees and gate trees
set gated_registers {}
foreach name [instance_names ICG* master] {
  lappend gated_registers {*}[registers_below [[[$block findInst $name] findITerm GCLK] getNet]]
}
set register_roots {}
dict for {tap roots} $tap_roots {
  foreach root $roots {
    set registers [registers_below [[$root findITerm Y] getNet]]
    if {[lsearch -exact $gated_registers [lindex $registers 0]] < 0} {
      lappend register_roots $tap $root $registers
    }
  }
}

# Add pads until the register trees catch up
set_propagated_clock [all_clocks]
set pads 0
for {set round 1} {$round <= 4} {incr round} {
  estimate_parasitics -placement
  set target [mean_arrival $gated_registers]
  set added 0
  foreach {tap root registers} $register_roots {
    set ahead [expr {$target - [mean_arrival $registers]}]
    puts [format "cts: round %d, %s registers %.1f ps ahead of the gated ones" $round $tap $ahead]
    if {$ahead <= 15.0} {
      continue
    }
    set pad [odb::dbInst_create $block [$root getMaster] clk_pad_$pads]
    set net [odb::dbNet_create $block clk_pad_$pads]
    $net setSigType CLOCK
    [$pad findITerm A] connect [[$root findITerm A] getNet]
    [$pad findITerm Y] connect $net
    [$root findITerm A] connect $net
    $pad setLocation {*}[$root getLocation]
    $pad setPlacementStatus PLACED
    incr pads
    incr added
  }
  if {$added == 0} {
    break
  }
}
puts "cts: $pads pad buffers in front of the taps' register trees"
global_connect

# Legalize the tree buffers
# Keep a site free on each side of a clock gate. flow-5's last routing
# markers sat in the send-queue table's fullest bin, among 23 gates and 70
# tree buffers.
set_placement_padding -masters {ICG*} -left 1 -right 1
detailed_placement
check_placement -verbose
write_db $build/clock_tree.odb
