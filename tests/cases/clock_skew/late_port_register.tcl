# Clock tree with the register behind tx_desc_valid clocked late

read_db $::env(CHECK_SOURCE)
set block [ord::get_db_block]
set buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]

# Walk back from the port through buffers to its register
set net [[$block findBTerm tx_desc_valid] getNet]
set register ""
for {set depth 0} {$depth < 20 && $register eq ""} {incr depth} {
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq ""} {
    error "tx_desc_valid has no driving cell"
  }
  if {[$driver findITerm CLK] ne "NULL"} {
    set register $driver
  } else {
    set net [[$driver findITerm A] getNet]
  }
}
if {$register eq ""} {
  error "no register found behind tx_desc_valid"
}

# Put six buffers in front of its clock pin, at its own place
set clock_pin [$register findITerm CLK]
set clock_net [$clock_pin getNet]
$clock_pin disconnect
lassign [$register getOrigin] x y
for {set stage 0} {$stage < 6} {incr stage} {
  set cell [odb::dbInst_create $block $buffer late_clock_buffer_$stage]
  $cell setOrigin $x $y
  $cell setPlacementStatus PLACED
  [$cell findITerm A] connect $clock_net
  set clock_net [odb::dbNet_create $block late_clock_net_$stage]
  $clock_net setSigType CLOCK
  [$cell findITerm Y] connect $clock_net
}
$clock_pin connect $clock_net
puts "clocked [$register getName] through six buffers"

write_db $::env(CHECK_DB)
