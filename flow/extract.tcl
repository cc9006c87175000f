# Symi-DE parasitics of a routed database, in a session of its own, since
# extraction drops the router's patches from the database that it reads

source [file join [file dirname [info script]] common.tcl]

source [file join [file dirname [info script]] names.tcl]

read_db $::env(EXTRACT_DB)
# The SPEF names nets apart from instances (names.tcl); a stage that reads
# it renames its own database's nets the same way
rename_clashing_nets [ord::get_db_block]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
