set ::dss_mode shift
source [file join [file dirname [info script]] dunkeld_sse.sdc]

# scan shift: chains muxed in and the resets taken straight from their pins
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]
