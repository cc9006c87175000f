# Symi-DE revision B, ECO round 1: SLVT twins on the extracted routed wires
#
# The round swaps the cells of paths under 10 ps at 1,111 ps to their SLVT
# twins, which keep every wire, and takes back any swap that puts a hold
# path under 2 ps at either corner (flow/vt_swap.tcl). Nothing is routed
# again, so its timing is judged on the start database's own extracted
# wires. Revision B may touch 5% of the cells and add 1%: this round takes
# at most 4% and adds none, and leaves the rest to later rounds.
#
# rounds.mk gives ROUND_START (the round before's database), ROUND_SPEF (its
# parasitics) and ROUND_DB (this round's database). With no
# round_1_placed.odb written, rounds.mk routes nothing and keeps the round
# before's router marker count.

set ::env(VT_SWAP_START) $::env(ROUND_START)
set ::env(VT_SWAP_SPEF) $::env(ROUND_SPEF)
set ::env(VT_SWAP_DB) $::env(ROUND_DB)
set ::env(VT_SWAP_LABEL) round_1
set ::env(VT_SWAP_MARGIN) 10
set ::env(VT_SWAP_SHARE) 0.04
source [file join [file dirname [info script]] .. flow vt_swap.tcl]
