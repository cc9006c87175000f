# Symi-DE constraints for the flow

source [file join [file dirname [info script]] common.sdc]

# Test controls (east)
# scan_en and test_mode are left free here, so that the shift paths get hold
# repair and the gated registers stay timed. The modes hold them by case
# analysis. Both change only while the clocks run at shift speed, so bound
# their trees to the shift period, with no hold check.
set shift_period 10000
set_max_delay $shift_period -ignore_clock_latency -from [get_ports {scan_en test_mode}]
set_false_path -hold -from [get_ports {scan_en test_mode}]
