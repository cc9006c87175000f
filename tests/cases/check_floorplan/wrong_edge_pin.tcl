# Placed design with one context pin moved to the east edge

read_db $::env(CHECK_SOURCE)
set die [[ord::get_db_block] getDieArea]

# Move ctx_req_valid to mid-height on the east edge
set x [ord::dbu_to_microns [$die xMax]]
set y [ord::dbu_to_microns [expr {([$die yMin] + [$die yMax]) / 2}]]
place_pin -pin_name ctx_req_valid -layer M4 -location [list $x $y] -pin_size {0.048 0.024} -force_to_die_boundary
puts "moved ctx_req_valid to the east edge"

write_db $::env(CHECK_DB)
