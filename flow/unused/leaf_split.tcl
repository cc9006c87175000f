# Symi-DE: split slow clock leaves on the routed database
#
# On flow-8's extracted routed wires, 18 clock pins read over 70 ps at the
# slow corner (run record eco-5). Each sits behind a BUFx6f leaf buffer of a
# send-queue gate whose input slew is low (20 to 42 ps), but which drives
# four to six registers spread 29 to 44 um apart, so that the leaf wire
# itself slows the clock. Run eco-2 sized such leaves up to BUFx12 instead:
# their registers then received the clock up to 126 ps before their
# neighbours, and scan shift between them missed hold at FF.
#
# Here the leaf buffer keeps its master, place and input, and its registers
# are cut by location into groups of about leaf_group_span um (width plus
# height): the group nearest the buffer stays on it, and each other group
# gets a twin of the same master on the same input net, at the group's
# middle. Depth and cell stay the same, so the arrival moves only by the
# lighter load and shorter wire.
#
# split_slow_leaves returns the nets whose routed wires no longer fit them:
# each split leaf net, whose wire still reaches the moved pins, and its input
# net, which has gained the twins' inputs. The caller routes them again and
# times them on estimates until then.

proc leaf_split_median {values} {
  set values [lsort -integer $values]
  return [lindex $values [expr {[llength $values] / 2}]]
}

# The register clock pins over limit ps at the slow corner on the present
# parasitics, by the leaf buffer that drives them: a dict of leaf name to
# the list of those pins' slews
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
    set leaf [sta::sta_to_db_inst [$driver instance]]
    dict lappend leaves [$leaf getName] $slew
  }
  return $leaves
}

# Split the leaves named in the dict; returns {split twins skipped nets}
proc split_slow_leaves {block leaves {leaf_group_span 25.0}} {
  set split 0
  set twins 0
  set skipped {}
  set nets {}
  dict for {name slews} $leaves {
    set leaf [$block findInst $name]
    if {$leaf eq "NULL" || ![regexp {^BUF} [[$leaf getMaster] getName]]} {
      lappend skipped $name
      continue
    }
    set input [[$leaf findITerm A] getNet]
    set out [[$leaf findITerm Y] getNet]
    set pins {}
    set only_registers 1
    foreach iterm [$out getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[[$iterm getMTerm] getName] ne "CLK" || ![regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
        set only_registers 0
        break
      }
      set box [[$iterm getInst] getBBox]
      lappend pins [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
    }
    if {!$only_registers || [llength $pins] < 2} {
      lappend skipped $name
      continue
    }
    set xs [lmap pin $pins { lindex $pin 0 }]
    set ys [lmap pin $pins { lindex $pin 1 }]
    set width [ord::dbu_to_microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]]
    set height [ord::dbu_to_microns [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
    set groups [expr {min([llength $pins], max(2, int(ceil(($width + $height) / $leaf_group_span))))}]
    set pins [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $pins]
    # Each group's middle, and the group nearest the buffer, which keeps it
    lassign [$leaf getLocation] bx by
    set members {}
    set middles {}
    set keep 0
    set keep_distance ""
    for {set group 0} {$group < $groups} {incr group} {
      set first [expr {$group * [llength $pins] / $groups}]
      set last [expr {($group + 1) * [llength $pins] / $groups - 1}]
      set group_pins [lrange $pins $first $last]
      set mx [leaf_split_median [lmap pin $group_pins { lindex $pin 0 }]]
      set my [leaf_split_median [lmap pin $group_pins { lindex $pin 1 }]]
      lappend members $group_pins
      lappend middles [list $mx $my]
      set distance [expr {abs($mx - $bx) + abs($my - $by)}]
      if {$keep_distance eq "" || $distance < $keep_distance} {
        set keep $group
        set keep_distance $distance
      }
    }
    for {set group 0} {$group < $groups} {incr group} {
      if {$group == $keep} {
        continue
      }
      set twin [odb::dbInst_create $block [$leaf getMaster] ${name}_eco_leaf_$group]
      if {$twin eq "NULL"} {
        utl::error FLW 71 "cannot make the twin ${name}_eco_leaf_$group"
      }
      set net [odb::dbNet_create $block [$out getName]_eco_leaf_$group]
      $net setSigType CLOCK
      [$twin findITerm A] connect $input
      [$twin findITerm Y] connect $net
      foreach pin [lindex $members $group] {
        [lindex $pin 2] connect $net
      }
      lassign [lindex $middles $group] mx my
      $twin setLocation [expr {$mx - [[$leaf getMaster] getWidth] / 2}] $my
      $twin setPlacementStatus PLACED
      incr twins
    }
    lappend nets $out
    if {[lsearch -exact $nets $input] < 0} {
      lappend nets $input
    }
    incr split
  }
  return [list $split $twins $skipped $nets]
}
