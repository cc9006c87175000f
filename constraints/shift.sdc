# Symi-DE constraints, scan shift mode

# Shift clocks, ps
set clk_period 10000
set host_clk_period 10000

# Shift mode holds scan_en high to chain the flops and test_mode high to
# hand both resets to the ports.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] common.sdc]
