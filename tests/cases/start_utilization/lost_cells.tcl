# Floorplan with every fourth logic cell removed

read_db $::env(CHECK_SOURCE)

# Remove cells only, so that the core keeps its size
set removed 0
set index 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE" || [string match TAPCELL* [$master getName]]} {
    continue
  }
  if {[incr index] % 4 == 0} {
    odb::dbInst_destroy $inst
    incr removed
  }
}
puts "removed $removed cells"

write_db $::env(CHECK_DB)
