# Placed design with two cells in five swapped to SLVT

read_db $::env(CHECK_SOURCE)
set db [ord::get_db]

# Swap every second and fifth logic cell that has an SLVT twin
set swapped 0
set index 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE" || ![string match *_ASAP7_75t_L [$master getName]]} {
    continue
  }
  incr index
  if {$index % 5 ni {0 2}} {
    continue
  }
  set twin [$db findMaster [regsub {_L$} [$master getName] _SL]]
  if {$twin ne "NULL" && [$inst swapMaster $twin]} {
    incr swapped
  }
}
puts "swapped $swapped cells to SLVT"

write_db $::env(CHECK_DB)
