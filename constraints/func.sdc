# Symi-DE constraints, functional mode

# Mission operation never shifts and never bypasses the reset synchronizers,
# so scan_en and test_mode are held low.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] common.sdc]
