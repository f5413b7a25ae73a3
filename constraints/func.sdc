set ::dss_mode func
source [file join [file dirname [info script]] dunkeld_sse.sdc]

# functional mode: scan shift off and the reset synchronizers in use
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
