# Symi-DE SLVT share of placed cells

set cap_pct 32.0
set aim_pct 28.0

set db_file [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "build/flow/place.odb"}]
puts "slvt_share: reading $db_file"
if {![file isfile $db_file]} {
  puts "slvt_share: FAIL, no database at $db_file"
  exit 1
}
read_db $db_file
set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts "slvt_share: FAIL, $db_file holds no block"
  exit 1
}

# Count the placed standard cells by flavor
# Macros, taps, endcaps, fill and decap are left out by their LEF class. The
# kit gives its decap cells the spacer class, so DECAP* is also matched by name.
set logic_types {CORE CORE_TIEHIGH CORE_TIELOW CORE_FEEDTHRU}
set counted 0
set fast 0
set unplaced 0
set skipped [dict create]
set flavors [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set type [$master getType]
  if {[$master isBlock] || $type ni $logic_types || [string match DECAP* $name] || [string match FILLER* $name]} {
    dict incr skipped [expr {[$master isBlock] ? "BLOCK" : $type}]
    continue
  }
  if {![$inst isPlaced]} {
    incr unplaced
    continue
  }
  if {![regexp {_ASAP7_75t_([A-Z]+)$} $name -> flavor]} {
    puts "slvt_share: FAIL, cell [$inst getName] has master $name, which names no ASAP7 flavor"
    exit 1
  }
  dict incr flavors $flavor
  incr counted
  if {$flavor eq "SL"} {
    incr fast
  }
}

# Report what was counted
dict for {type count} $skipped {
  puts [format "  left out  %-14s %7d" $type $count]
}
dict for {flavor count} $flavors {
  puts [format "  counted   %-14s %7d" ${flavor}VT $count]
}
if {$unplaced > 0} {
  puts "slvt_share: FAIL, $unplaced standard cells are not placed, so $db_file is not a placed design"
  exit 1
}
if {$counted == 0} {
  puts "slvt_share: FAIL, no placed standard cell found in $db_file"
  exit 1
}

set share [expr {100.0 * $fast / $counted}]
puts [format "slvt_share: %d of %d placed standard cells are SLVT (aim about %.0f%%)" $fast $counted $aim_pct]
if {$share > $cap_pct} {
  puts [format "slvt_share: FAIL %.1f%% SLVT, cap %.0f%%" $share $cap_pct]
  exit 1
}
puts [format "slvt_share: PASS %.1f%% SLVT, cap %.0f%%" $share $cap_pct]
