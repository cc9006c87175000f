# Symi-DE: worst setup path of each group, for the critical-path note
#
# Reads a routed database and its extracted SPEF (CP_DB, CP_SPEF; default
# the final stage's), and at each period of the flow's report periods lists,
# for every group, the worst path among the endpoints whose own worst path
# belongs to it. A group is the unit of the startpoint and the unit of the
# endpoint; a unit is the instance's first level (u_sq_table and so on),
# "top" for registers of the top level, the unit with "memory" for an SRAM
# macro's pins, or the port's name without its bit.
# Also counts the endpoints under 0, 10 and 20 ps. Skew is OpenSTA's clock
# skew of the path: the launch clock's arrival less the capture clock's,
# with the common-path credit.
#
# Usage: CP_DB=... CP_SPEF=... CP_ENDPOINTS=N openroad -exit -no_init scripts/critical_paths.tcl
# It prints the tables and fails when no path is found.

source [file join [file dirname [info script]] .. flow common.tcl]

set db [expr {[info exists ::env(CP_DB)] ? $::env(CP_DB) : "$build/final.odb"}]
set spef [expr {[info exists ::env(CP_SPEF)] ? $::env(CP_SPEF) : "$build/final.spef"}]
set endpoints [expr {[info exists ::env(CP_ENDPOINTS)] ? $::env(CP_ENDPOINTS) : 5000}]
foreach file [list $db $spef] {
  if {![file exists $file]} {
    error "critical_paths: $file does not exist"
  }
}

read_db $db
read_corners
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
set ::clock_tree_built 1

proc unit_of {pin} {
  set name [get_full_name $pin]
  if {[$pin is_top_level_port]} {
    regsub {\[\d+\]$} $name {} name
    return $name
  }
  set unit top
  regexp {^(u_[A-Za-z0-9_]+)\.} $name -> unit
  if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
    return "$unit memory"
  }
  return $unit
}

proc instance_of {pin} {
  if {[$pin is_top_level_port]} {
    return [get_full_name $pin]
  }
  return [get_full_name [$pin instance]]
}

foreach period $report_periods {
  set clk_period $period
  read_constraints
  set_propagated_clock [all_clocks]
  set worst [dict create]
  set under {0 0 10 0 20 0}
  set found 0
  foreach end [find_timing_paths -path_delay max -corner slow -group_path_count $endpoints -endpoint_path_count 1 -sort_by_slack] {
    incr found
    set slack [sta::time_sta_ui [$end slack]]
    foreach bound {0 10 20} {
      if {$slack < $bound} {
        dict incr under $bound
      }
    }
    # The path's pins run from the endpoint back to the clock source: keep
    # those from the endpoint back to the startpoint
    set start [get_property $end startpoint]
    set finish [get_property $end endpoint]
    set pins {}
    foreach pin [[$end path] pins] {
      lappend pins $pin
      if {$pin eq $start} {
        break
      }
    }
    set pins [lreverse $pins]
    set group "[unit_of $start] -> [unit_of $finish]"
    if {[dict exists $worst $group]} {
      continue
    }
    # Cells of the data path between the launching register or port and the
    # capturing one
    set ends [lmap pin [list $start $finish] { expr {[$pin is_top_level_port] ? "" : [$pin instance]} }]
    set cells {}
    foreach pin $pins {
      if {[$pin is_top_level_port]} {
        continue
      }
      set inst [$pin instance]
      if {$inst ni $ends && $inst ni $cells} {
        lappend cells $inst
      }
    }
    set buffers 0
    foreach inst $cells {
      if {[regexp {^(BUF|INV|HB)} [[$inst liberty_cell] name]]} {
        incr buffers
      }
    }
    set skew [sta::time_sta_ui [$end clk_skew]]
    dict set worst $group [list $slack [instance_of $start] [instance_of $finish] [llength $cells] $buffers $skew]
  }
  if {$found == 0} {
    error "critical_paths: no path found at $period ps"
  }
  puts "critical_paths: clk $period ps, $found endpoints read, [dict get $under 0] under 0 ps, [dict get $under 10] under 10 ps, [dict get $under 20] under 20 ps"
  dict for {group row} $worst {
    lassign $row slack start finish cells buffers skew
    puts [format "critical_paths: %4d ps  %-44s %8.1f ps  skew %6.1f ps  %2d cells (%d buffers)  %s to %s" $period $group $slack $skew $cells $buffers $start $finish]
  }
}
