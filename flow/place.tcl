# Symi-DE placement repair and legalization

source [file join [file dirname [info script]] common.tcl]

open_stage $build/stitch.odb
set block [ord::get_db_block]
check_constrained

# A tie cell for each load, beside it. Synthesis makes one tie cell of each
# kind, and on flow-3 the one that held the 26 constant outputs reached
# them all with slews of 1.2 to 1.8 ns (sign-off's electrical check).
foreach tie [list $tie_low $tie_high] {
  repair_tie_fanout -separation 1.0 [join $tie /]
}

# Electrical repair, with a buffer at every port
estimate_parasitics -placement
buffer_ports
repair_design

# Legalize
detailed_placement
check_placement -verbose
check_macros
global_connect
check_supplies 1
write_db $build/place.odb

report_stage place -placement

# Picture of the placement. The viewer leaves out cells that would be
# smaller than a few pixels, so draw it large and scale it down.
set picture $build/reports/place_full.png
save_image -width 4000 -display_option {Nets/Power false} -display_option {Nets/Ground false} $picture
exec convert $picture -resize 1000x $build/reports/place.png
file delete $picture
