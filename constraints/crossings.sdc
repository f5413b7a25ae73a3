# register ring crossings: request, acknowledge and alive flags into two-flop
# synchronizers, and data held stable under a request; each keeps a bound of one
# core period and no hold check at its data pin
set ring_to_core [get_cells -hierarchical {
    *u_control_receive*u_request_sync*first_q*
    *u_control_receive*u_alive_sync*first_q*
    *u_status_send*u_acknowledge_sync*first_q*
    *u_status_send*u_loaded_sync*first_q*
    *u_control_receive*data_q*
}]
set core_to_ring [get_cells -hierarchical {
    *u_status_receive*u_request_sync*first_q*
    *u_status_receive*u_alive_sync*first_q*
    *u_control_send*u_acknowledge_sync*first_q*
    *u_control_send*u_loaded_sync*first_q*
    *u_status_receive*data_q*
}]

# the hold exceptions end at the D pins only: scan_en and test_mode count from clk, and their
# hold checks at the scan-enable and reset pins of the ring side's flops stay in the flow
set ring_to_core_data [get_pins -of_objects $ring_to_core -filter "lib_pin_name == D"]
set core_to_ring_data [get_pins -of_objects $core_to_ring -filter "lib_pin_name == D"]

# ring side to core side
set_max_delay -ignore_clock_latency 13.0 -from [get_clocks ring_clk] -to $ring_to_core
set_false_path -hold -from [get_clocks ring_clk] -to $ring_to_core_data

# core side to ring side
set_max_delay -ignore_clock_latency 13.0 -from [get_clocks clk] -to $core_to_ring
set_false_path -hold -from [get_clocks clk] -to $core_to_ring_data
