# Stitched design whose host-clock chain ends on a synchronizer's first stage

read_db $::env(CHECK_SOURCE)
set block [ord::get_db_block]

# Take scan_out[15] from the first stage of the host reset synchronizer
set first [$block findInst u_host_reset.u_sync.stage_1_reg]
set port [$block findBTerm {scan_out[15]}]
$port disconnect
$port connect [[$first findITerm QN] getNet]
puts "scan_out\[15\] now follows [$first getName]"

write_db $::env(CHECK_DB)
