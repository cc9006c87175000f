# Symi-DE rerouting after a change to the routed database
#
# The ECO stage (eco.tcl) and revision B's rounds (eco/round_*.tcl) both
# take the wires off the nets of changed cells and route them again.
# These procedures hold what they share.

# Cells that abut a changed cell in its row, within reach um of its edges,
# with the changed cells themselves. On flow-5 the router stopped with
# DRT-1231 (a pin without access point) on untouched flops beside the new
# cells, whose wires had kept their old access.
proc reroute_cells {block changed {reach 0.5}} {
  set bin_width [ord::microns_to_dbu 5.0]
  set bins [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE"} {
      continue
    }
    set box [$inst getBBox]
    for {set bin [expr {[$box xMin] / $bin_width}]} {$bin <= [$box xMax] / $bin_width} {incr bin} {
      dict lappend bins [list [$box yMin] $bin] $inst
    }
  }
  set reach [ord::microns_to_dbu $reach]
  set cells [dict create]
  foreach inst $changed {
    dict set cells [$inst getName] $inst
    set box [$inst getBBox]
    set left [expr {[$box xMin] - $reach}]
    set right [expr {[$box xMax] + $reach}]
    for {set bin [expr {$left / $bin_width}]} {$bin <= $right / $bin_width} {incr bin} {
      if {![dict exists $bins [list [$box yMin] $bin]]} {
        continue
      }
      foreach other [dict get $bins [list [$box yMin] $bin]] {
        set other_box [$other getBBox]
        if {[$other_box xMax] >= $left && [$other_box xMin] <= $right} {
          dict set cells [$other getName] $other
        }
      }
    }
  }
  return $cells
}

# Add the signal nets of a cell to the dict named by touched_name
proc reroute_touch {touched_name inst} {
  upvar 1 $touched_name touched
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}

# Take the wires off every net in the dict
proc reroute_unroute {touched} {
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}

# The router's markers at the end of its last pass, from its own lines
# (DRT-0199), written to a file of one line for the final stage. A run
# without such a line is an error, never zero markers.
proc reroute_count {text} {
  set counts [regexp -all -inline {Number of violations = (\d+)} $text]
  if {[llength $counts] == 0} {
    error "reroute: no marker count (DRT-0199) in the router's output"
  }
  return [lindex $counts end]
}
proc reroute_markers {text file} {
  set markers [reroute_count $text]
  set channel [open $file w]
  puts $channel "router markers $markers"
  close $channel
  return $markers
}

# The signal nets named by a router marker report ("srcs: net:NAME ...")
proc reroute_marker_nets {block drc_report} {
  set channel [open $drc_report]
  set text [read $channel]
  close $channel
  set nets [dict create]
  foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "reroute: marker net $name of $drc_report is not in the database"
    }
    if {[$net getSigType] ni {POWER GROUND}} {
      dict set nets $name $net
    }
  }
  return $nets
}
