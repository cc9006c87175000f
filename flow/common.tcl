# Symi-DE flow, steps shared by the OpenROAD stages

source [file join [file dirname [info script]] settings.tcl]
set build $::env(BUILD_DIR)
set_thread_count $::env(THREADS)
file mkdir $build/reports

# Read the slow and fast Liberty of every flavor, and the macros' typical view into both
proc read_corners {} {
  global flavors platform_dir
  source $platform_dir/liberty_suppressions.tcl
  define_corners slow fast
  foreach flavor $flavors {
    foreach lib [liberty_files SS $flavor] {
      read_liberty -corner slow $lib
    }
    foreach lib [liberty_files FF $flavor] {
      read_liberty -corner fast $lib
    }
  }
  foreach lib [macro_liberty_files] {
    read_liberty -corner slow $lib
    read_liberty -corner fast $lib
  }
}

# Read the SDC, and stop on any name in it that matches nothing
proc read_constraints {} {
  set sdc constraints/flow.sdc
  utl::teeStringBegin
  read_sdc $sdc
  set said [utl::teeStringEnd]
  set unmatched [regexp -all -line {^\[WARNING STA-\d+\].*not found} $said]
  if {$unmatched > 0} {
    utl::error FLW 1 "$sdc: $unmatched constraints name objects that do not exist"
  }
}

# Stop on unclocked registers, loops, and endpoints that neither a clock nor a
# set_max_delay times. Scan inputs that wait for stitching are only counted.
proc check_constrained {} {
  # The flags are: no input delay, no output delay, several clocks, no
  # clock, unconstrained endpoints, loops, generated clocks.
  set findings [sta::check_timing_cmd 0 0 0 1 0 1 1]
  if {[llength $findings] > 0} {
    foreach finding $findings {
      puts "[lindex $finding 0] [lrange $finding 1 10]"
    }
    utl::error FLW 2 "check_setup found unclocked registers, loops or stray generated clocks"
  }
  set loose 0
  set unconstrained {}
  foreach finding [sta::check_timing_cmd 0 0 0 0 1 0 0] {
    foreach name [lrange $finding 1 end] {
      set pin [sta::find_pin $name]
      if {$pin eq "NULL"} {
        set pin [get_ports $name]
      } elseif {[regexp {/(SI|SE)$} $name] && [get_nets -quiet -of_objects $pin] in {"" NULL}} {
        incr loose
        continue
      }
      set bounded 0
      foreach end [find_timing_paths -to $pin -path_delay max] {
        if {[$end is_path_delay]} {
          set bounded 1
        }
      }
      if {!$bounded} {
        lappend unconstrained $name
      }
    }
  }
  if {$loose > 0} {
    puts "check_constrained: $loose scan inputs are not stitched yet"
  }
  if {[llength $unconstrained] > 0} {
    puts "unconstrained endpoints: [lrange $unconstrained 0 19]"
    utl::error FLW 8 "[llength $unconstrained] endpoints are unconstrained"
  }
  puts "check_constrained: every endpoint is timed or bounded"
}

# Hold macros legal: placed, inside the core, on the grid, apart by their keep-out rings
proc check_macros {} {
  global macro_halo
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set halo [ord::microns_to_dbu $macro_halo]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      utl::error FLW 3 "macro $name is not fixed in place"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      utl::error FLW 4 "macro $name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid != 0 || $y % $grid != 0} {
      utl::error FLW 5 "macro $name is off the manufacturing grid"
    }
    foreach {other other_box} $boxes {
      set apart_x [expr {max([$box xMin] - [$other_box xMax], [$other_box xMin] - [$box xMax])}]
      set apart_y [expr {max([$box yMin] - [$other_box yMax], [$other_box yMin] - [$box yMax])}]
      if {max($apart_x, $apart_y) < 2 * $halo} {
        utl::error FLW 6 "macros $name and $other are closer than their keep-out rings"
      }
    }
    lappend boxes $name $box
  }
}

# Stop on any supply pin that is on no net, or any supply net that the grid does not reach
proc check_supplies {placed} {
  set block [ord::get_db_block]
  set loose 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        incr loose
        if {$loose <= 10} {
          puts "supply pin [$inst getName]/[[$iterm getMTerm] getName] is on no net"
        }
      }
    }
  }
  if {$loose > 0} {
    utl::error FLW 7 "$loose supply pins are unconnected"
  }
  foreach net {VDD VSS} {
    if {$placed} {
      check_power_grid -net $net
    } else {
      check_power_grid -net $net -floorplanning
    }
  }
}
