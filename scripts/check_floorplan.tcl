# Symi-DE floorplan and scan check

# Targets of the floorplan
set target_utilization 0.52
set utilization_tolerance 0.02
set target_aspect {3.5 4.5}
set target_edges {
  north {db_* dma_req_* dma_rsp_*}
  south {tx_desc_* tx_cpl_*}
  west  {ctx_*}
  east  {clk rst_n host_clk host_rst_n test_mode scan_*}
}
set target_signal_layers {M1 M7}
set target_chains {clk 15 host_clk 1}
set unrotated {R0 MY MX R180}

set failures 0
proc fail {message} {
  global failures
  incr failures
  puts "FAIL $message"
}

proc pass {message} {
  puts "pass $message"
}

set db_file [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "build/flow/place.odb"}]
set settings_file [expr {[info exists ::env(CHECK_SETTINGS)] ? $::env(CHECK_SETTINGS) : "flow/settings.tcl"}]
puts "check_floorplan: $db_file against $settings_file"
source $settings_file
read_db $db_file
set block [ord::get_db_block]
set tech [ord::get_db_tech]

proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

# Settings against the targets
if {abs($start_utilization - $target_utilization) > $utilization_tolerance} {
  fail "settings: starting utilization $start_utilization, target $target_utilization +- $utilization_tolerance"
} else {
  pass "settings: starting utilization $start_utilization"
}
foreach {edge patterns} $target_edges {
  if {[lsort [dict get $pin_edges $edge]] ne [lsort $patterns]} {
    fail "settings: $edge edge holds {[dict get $pin_edges $edge]}, target {$patterns}"
  } else {
    pass "settings: $edge edge holds {$patterns}"
  }
}
set layer_number [dict create]
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    dict set layer_number [$layer getName] [$layer getRoutingLevel]
  }
}
lassign $target_signal_layers lowest highest
foreach {kind layers} [list signals $signal_layers clocks $clock_layers] {
  lassign $layers low high
  if {[dict get $layer_number $low] < [dict get $layer_number $lowest] || [dict get $layer_number $high] > [dict get $layer_number $highest]} {
    fail "settings: $kind on $low to $high, target $lowest to $highest"
  } else {
    pass "settings: $kind on $low to $high"
  }
}
if {$scan_chains ne $target_chains} {
  fail "settings: scan chains {$scan_chains}, target {$target_chains}"
} else {
  pass "settings: scan chains {$scan_chains}"
}
if {$macro_halo <= 0 || $pin_channel <= 0} {
  fail "settings: macro keep-out $macro_halo um and pin channel $pin_channel um must both be positive"
}

# Outline and starting utilization
set die [$block getDieArea]
set core [$block getCoreArea]
set aspect [expr {double([$core dx]) / [$core dy]}]
lassign $target_aspect aspect_low aspect_high
if {$aspect < $aspect_low || $aspect > $aspect_high} {
  fail [format "outline: core %.2f x %.2f um is %.2f to 1, target %s to %s" [um [$core dx]] [um [$core dy]] $aspect $aspect_low $aspect_high]
} else {
  pass [format "outline: core %.2f x %.2f um, %.2f to 1" [um [$core dx]] [um [$core dy]] $aspect]
}
set recorded [odb::dbDoubleProperty_find $block start_cell_area_um2]
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
if {$recorded eq "NULL"} {
  fail "utilization: the database has no recorded starting cell area"
} else {
  set utilization [expr {([$recorded getValue] + $macro_area) / ([um [$core dx]] * [um [$core dy]])}]
  if {abs($utilization - $target_utilization) > $utilization_tolerance} {
    fail [format "utilization: starting %.1f%%, target %.0f%% +- %.0f" [expr {100 * $utilization}] [expr {100 * $target_utilization}] [expr {100 * $utilization_tolerance}]]
  } else {
    pass [format "utilization: starting %.1f%%" [expr {100 * $utilization}]]
  }
}

# Macros: found once, orientation as planned, fixed, inside the core
set halo [ord::microns_to_dbu $macro_halo]
set channel [ord::microns_to_dbu $pin_channel]
set rings {}
dict for {name plan} $macros {
  lassign $plan pattern master orient
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master && [regexp "^$pattern\$" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    fail "macro $name: [llength $found] instances of $master match $pattern"
    continue
  }
  set inst [lindex $found 0]
  set box [$inst getBBox]
  if {$orient ni $unrotated} {
    fail "macro $name: planned $orient turns the M4 supply pins parallel to the M5 straps"
  }
  if {[$inst getOrient] ne $orient} {
    fail "macro $name: orientation [$inst getOrient], planned $orient"
  } elseif {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro $name: placement status [$inst getPlacementStatus], not fixed"
  } elseif {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name: outside the core"
  } else {
    pass "macro $name: [$inst getName] $orient at ([um [$box xMin]], [um [$box yMin]])"
  }
  lappend rings $name [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  dict set pin_side $name [expr {[$inst getOrient] in {R0 MX} ? "west" : "east"}]
  dict set boxes $name $box
}

# Keep-outs: rings apart, pin channels clear of other macros, no cell or row inside a ring
foreach {name ring} $rings {
  lassign $ring x0 y0 x1 y1
  foreach {other other_ring} $rings {
    if {$other eq $name} {
      continue
    }
    lassign $other_ring u0 v0 u1 v1
    if {$x0 < $u1 && $u0 < $x1 && $y0 < $v1 && $v0 < $y1} {
      fail "keep-out: rings of $name and $other overlap"
    }
    set box [dict get $boxes $name]
    if {[dict get $pin_side $name] eq "west"} {
      set c0 [expr {$x0 - $channel}]
      set c1 $x0
    } else {
      set c0 $x1
      set c1 [expr {$x1 + $channel}]
    }
    if {$c0 < $u1 && $u0 < $c1 && [$box yMin] < $v1 && $v0 < [$box yMax]} {
      fail "keep-out: $other stands in the pin channel of $name"
    }
  }
}
# Cells are held to the keep-outs once they stand on rows. Global placement
# leaves them anywhere, and legalization clears the rings.
set row_bottoms [dict create]
foreach row [$block getRows] {
  dict set row_bottoms [lindex [$row getOrigin] 1] 1
}
set legalized 1
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [$inst isPlaced] && ![dict exists $row_bottoms [lindex [$inst getOrigin] 1]]} {
    set legalized 0
    break
  }
}
if {!$legalized} {
  puts "  cells are not on rows yet, so only rows are held to the keep-outs"
}
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced] || !$legalized} {
    continue
  }
  set box [$inst getBBox]
  foreach {name ring} $rings {
    lassign $ring x0 y0 x1 y1
    if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
      incr intruders
      if {$intruders <= 5} {
        puts "  [$inst getName] lies in the keep-out of $name"
      }
    }
  }
}
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach {name ring} $rings {
    lassign $ring x0 y0 x1 y1
    if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
      incr intruders
      puts "  row [$row getName] crosses the keep-out of $name"
    }
  }
}
if {$intruders > 0} {
  fail "keep-out: $intruders cells or rows inside macro keep-outs"
} else {
  pass "keep-out: [expr {[llength $rings] / 2}] macros keep $macro_halo um rings and $pin_channel um pin channels"
}

# Pins: each on its planned edge, on a signal layer, response and output slices over their banks
proc edge_of {bterm} {
  global die
  set box [$bterm getBBox]
  if {[$box yMax] == [$die yMax]} {
    return north
  } elseif {[$box yMin] == [$die yMin]} {
    return south
  } elseif {[$box xMin] == [$die xMin]} {
    return west
  } elseif {[$box xMax] == [$die xMax]} {
    return east
  }
  return inside
}

set misplaced 0
set checked 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set planned ""
  foreach {edge patterns} $target_edges {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set planned $edge
      }
    }
  }
  set found [edge_of $bterm]
  incr checked
  if {$planned eq ""} {
    incr misplaced
    puts "  $name has no planned edge"
  } elseif {$found ne $planned} {
    incr misplaced
    puts "  $name is on the $found edge, planned $planned"
  }
  foreach pin [$bterm getBPins] {
    foreach shape [$pin getBoxes] {
      set layer [[$shape getTechLayer] getName]
      if {![dict exists $layer_number $layer] || [dict get $layer_number $layer] > [dict get $layer_number $highest]} {
        incr misplaced
        puts "  $name is on $layer, above $highest"
      }
    }
  }
  if {[regexp {^(dma_rsp_data|tx_desc_data)\[(\d+)\]$} $name -> bus bit]} {
    set bank desc_[expr {$bit / 64}]
    set box [dict get $boxes $bank]
    set x [expr {([[$bterm getBBox] xMin] + [[$bterm getBBox] xMax]) / 2}]
    if {$x < [$box xMin] || $x > [$box xMax]} {
      incr misplaced
      puts "  $name is not over $bank"
    }
  }
}
if {$misplaced > 0} {
  fail "pins: $misplaced of $checked pins off their planned edge, layer or bank"
} else {
  pass "pins: $checked pins on their planned edges, $lowest to $highest, slices over their banks"
}

# The port that drives a pin through buffers, inverters and clock gates
proc source_port {iterm} {
  for {set depth 0} {$depth < 1000} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL"} {
      set iterm [$inst findITerm A]
    }
    if {$iterm eq "NULL"} {
      return ""
    }
  }
  return ""
}

# Scan: every flop a scan flop on scan_en
set flops {}
set plain 0
set unenabled 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFF|ASYNC_DFF)} $master]} {
    incr plain
  } elseif {[regexp {^SDF[HL]} $master]} {
    lappend flops $inst
    if {[source_port [$inst findITerm SE]] ne "scan_en"} {
      incr unenabled
    }
  }
}
if {$plain > 0 || $unenabled > 0 || [llength $flops] == 0} {
  fail "scan: [llength $flops] scan flops, $plain flops without scan, $unenabled scan enables off scan_en"
} else {
  pass "scan: [llength $flops] flops are scan flops on scan_en"
}

# Scan chains: traced from each scan_in through buffers to scan_out
proc next_in_chain {net depth} {
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      return [list end [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      return [list flop [$iterm getInst]]
    }
  }
  if {$depth < 8} {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB|DLL)} [[$inst getMaster] getName]]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            set found [next_in_chain [$out getNet] [expr {$depth + 1}]]
            if {$found ne ""} {
              return $found
            }
          }
        }
      }
    }
  }
  return ""
}

proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

set stitched 0
foreach inst $flops {
  if {[[$inst findITerm SI] getNet] ne "NULL"} {
    incr stitched
  }
}
if {$stitched == 0} {
  puts "open scan chains: not stitched yet (no scan input is connected), so the chain targets {$target_chains} are not judged"
} else {
  set per_clock [dict create]
  set chained 0
  for {set chain 0} {$chain < 16} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    set step [next_in_chain [$port getNet] 0]
    set clocks {}
    set length 0
    set last ""
    while {[lindex $step 0] eq "flop"} {
      set flop [lindex $step 1]
      set last [$flop getName]
      lappend clocks [source_port [$flop findITerm CLK]]
      incr length
      set step [next_in_chain [[$flop findITerm QN] getNet] 0]
      if {$length > [llength $flops]} {
        break
      }
    }
    set clocks [lsort -unique $clocks]
    if {[lindex $step 0] ne "end" || $length == 0} {
      fail "scan chain $chain: does not reach a scan_out after $length flops"
    } elseif {[llength $clocks] != 1} {
      fail "scan chain $chain: $length flops on clocks {$clocks}"
    } elseif {[matches_any $last $sync_first_stages]} {
      fail "scan chain $chain: ends on the synchronizer first stage $last"
    } else {
      dict incr per_clock [lindex $clocks 0]
      incr chained $length
      puts "  chain $chain: $length flops on [lindex $clocks 0], ends at [lindex $step 1]"
    }
  }
  if {[lsort -stride 2 $per_clock] ne [lsort -stride 2 $target_chains]} {
    fail "scan chains: {$per_clock} per clock, target {$target_chains}"
  } elseif {$chained != [llength $flops]} {
    fail "scan chains: $chained of [llength $flops] scan flops are on a chain"
  } else {
    pass "scan chains: {$per_clock}, all [llength $flops] scan flops chained"
  }
}

if {$failures > 0} {
  puts "check_floorplan: FAIL, $failures failures"
  exit 1
}
puts "check_floorplan: PASS"
