# Symi-DE clock trunk

# Trunk geometry
set trunk_master [[ord::get_db] findMaster $clock_root_buffer]
set core [$block getCoreArea]
set trunk_y [expr {([$core yMin] + [$core yMax]) / 2}]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]

# Add a trunk buffer that drives the given pins on a net of its own name
proc add_trunk_buffer {name input pins x y} {
  global trunk_master
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $trunk_master $name]
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $net
  foreach iterm $pins {
    $iterm connect $net
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $net
}

proc loads_on {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# Put the root buffer beside the clk port
set port_net [[$block findBTerm clk] getNet]
$port_net setSigType CLOCK
set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
set root_x [expr {[$core xMax] - [$trunk_master getWidth]}]
set net [add_trunk_buffer clk_trunk_root $port_net [loads_on $port_net] $root_x $port_y]
puts "trunk: [llength [loads_on $net]] sinks of clk behind clk_trunk_root"

# Run the spine up and west to the centre, repeated at even steps
set spine_repeaters 2
set rise [expr {abs($trunk_y - $port_y)}]
set run [expr {$root_x - $centre_x}]
for {set step 1} {$step <= $spine_repeaters + 1} {incr step} {
  set along [expr {($rise + $run) * $step / ($spine_repeaters + 1)}]
  if {$along <= $rise} {
    set x $root_x
    set y [expr {$port_y + ($trunk_y > $port_y ? $along : -$along)}]
  } else {
    set x [expr {$root_x - ($along - $rise)}]
    set y $trunk_y
  }
  set name [expr {$step > $spine_repeaters ? "clk_trunk_centre" : "clk_trunk_spine_$step"}]
  set net [add_trunk_buffer $name $net [loads_on $net] $x $y]
}

# Find where a sink stands after the tree builder
# The builder moves each clock gate to the middle of its registers, so a
# gate counts at their median x.
proc sink_x {iterm} {
  set gate [$iterm getInst]
  if {![string match ICG* [[$gate getMaster] getName]]} {
    return [lindex [$iterm getAvgXY] 1]
  }
  set xs [lsort -integer [lmap load [loads_on [[$gate findITerm GCLK] getNet]] { lindex [$load getAvgXY] 1 }]]
  return [lindex $xs [expr {[llength $xs] / 2}]]
}

# Split the sinks into halves and taps of equal count
# Equal counts give the trees below the taps the same depth. The centre
# drives a buffer in the middle of each half, and that buffer a buffer in
# the middle of each tap of its half.
set tap_count 8
set sinks [lsort -integer -index 0 [lmap iterm [loads_on $net] { list [sink_x $iterm] $iterm }]]
set tap_nets {}
for {set half 0} {$half < 2} {incr half} {
  set first [expr {$half * [llength $sinks] / 2}]
  set last [expr {($half + 1) * [llength $sinks] / 2 - 1}]
  set x [expr {([lindex $sinks $first 0] + [lindex $sinks $last 0]) / 2}]
  set pins [lmap sink [lrange $sinks $first $last] { lindex $sink 1 }]
  set half_net [add_trunk_buffer clk_trunk_half_$half $net $pins $x $trunk_y]
  for {set tap [expr {$half * $tap_count / 2}]} {$tap < ($half + 1) * $tap_count / 2} {incr tap} {
    set first [expr {$tap * [llength $sinks] / $tap_count}]
    set last [expr {($tap + 1) * [llength $sinks] / $tap_count - 1}]
    set x [expr {([lindex $sinks $first 0] + [lindex $sinks $last 0]) / 2}]
    set pins [lmap sink [lrange $sinks $first $last] { lindex $sink 1 }]
    set tap_net [add_trunk_buffer clk_tap_$tap $half_net $pins $x $trunk_y]
    puts [format "trunk: clk_tap_%d at x %.1f um drives %d sinks" $tap [ord::dbu_to_microns $x] [llength $pins]]
    lappend tap_nets [$tap_net getName]
  }
}

# List the nets for the tree builder
# A net behind a clock gate gets a tree only when it is named here.
set tree_nets $tap_nets
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
lappend tree_nets [[[$block findBTerm host_clk] getNet] getName]
puts "trunk: [llength $tree_nets] nets left to the tree builder"
