# Symi-DE parasitics of a routed database, in a session of its own, since
# extraction drops the router's patches from the database that it reads

source [file join [file dirname [info script]] common.tcl]

read_db $::env(EXTRACT_DB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
