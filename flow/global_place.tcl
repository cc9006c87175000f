# Symi-DE global placement

source [file join [file dirname [info script]] common.tcl]

open_stage $build/scan.odb
check_constrained

# CI places without the timing-driven passes, whose electrical repair takes
# most of an hour at this size. Every other run keeps them.
if {$::env(TIMING_DRIVEN)} {
  global_placement -timing_driven -routability_driven -density $place_density
} else {
  global_placement -routability_driven -density $place_density
}

write_db $build/global_place.odb
