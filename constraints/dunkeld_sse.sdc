# flow constraints, scan_en and test_mode left free; func.sdc and shift.sdc set them
if {![info exists ::dss_mode]} {
    set ::dss_mode flow
}
if {$::dss_mode eq "shift"} {
    set core_period 40.0
} else {
    set core_period 13.333
}
set ring_period 40.0

# clocks
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 0.4 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# on-chip variation: 5% on cells and nets, 10% on the SRAMs, which have a typical view only
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */sky130_sram_*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */sky130_sram_*]

# drivers and loads
set west_inputs [get_ports {swath_valid swath_data* swath_sof swath_eol swath_frame* band_valid band_data* band_sof band_eol band_frame*}]
set west_outputs [get_ports {swath_ready band_ready}]
set east_inputs [get_ports stitch_ready]
set east_outputs [get_ports {stitch_valid stitch_data* stitch_sof stitch_eol}]
set ring_inputs [get_ports {ring_in_valid ring_in_data*}]
set ring_outputs [get_ports {ring_out_valid ring_out_data*}]
set test_inputs [get_ports {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set test_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set ring_test_inputs [get_ports {scan_in[7]}]
set ring_test_outputs [get_ports {scan_out[7]}]
set reset_inputs [get_ports {rst_n ring_rst_n}]

set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 [all_inputs]
set_load 0.020 $west_outputs
set_load 0.020 $ring_outputs
set_load 0.050 $east_outputs
set_load 0.020 $test_outputs
set_load 0.020 $ring_test_outputs

# port budgets from the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set ring_clock [at_mean_arrival ring_clk]

# west streams from the sensor front end
set_input_delay {*}$core_clock -max 6.0 $west_inputs
set_input_delay {*}$core_clock -min 0.0 $west_inputs
set_output_delay {*}$core_clock -max 6.7 $west_outputs
set_output_delay {*}$core_clock -min 0.0 $west_outputs

# east stream across the channel to the detection block
set_input_delay {*}$core_clock -max 6.7 $east_inputs
set_input_delay {*}$core_clock -min 0.0 $east_inputs
set_output_delay {*}$core_clock -max 6.7 $east_outputs
set_output_delay {*}$core_clock -min 0.0 $east_outputs

# register ring
set_input_delay {*}$ring_clock -max 20.0 $ring_inputs
set_input_delay {*}$ring_clock -min 0.0 $ring_inputs
set_output_delay {*}$ring_clock -max 20.0 $ring_outputs
set_output_delay {*}$ring_clock -min 0.0 $ring_outputs

# scan ports, budgeted by the project: a tenth of the 40 ns shift period outside; the flow
# times clk's scan data ports at the shift period (flow-only block below)
set_input_delay {*}$core_clock -max 4.0 $test_inputs
set_input_delay {*}$core_clock -min 0.0 $test_inputs
set_output_delay {*}$core_clock -max 4.0 $test_outputs
set_output_delay {*}$core_clock -min 0.0 $test_outputs

# chain 7 shifts on ring_clk
set_input_delay {*}$ring_clock -max 4.0 $ring_test_inputs
set_input_delay {*}$ring_clock -min 0.0 $ring_test_inputs
set_output_delay {*}$ring_clock -max 4.0 $ring_test_outputs
set_output_delay {*}$ring_clock -min 0.0 $ring_test_outputs

# flow only: one set of constraints serves both sign-off modes. scan_en and test_mode are held
# constant in func and in shift, so only the flow times them: their setup paths into the
# registers and clock gates of both clocks are bounded at the 40 ns shift period, and their
# hold paths keep the 0 ns outside budget above. Scan data paths between registers keep the
# core period here, tighter than shift, because they are short register-to-register paths,
# repaired for hold in the same pass.
# The scan data ports of clk's chains are timed at the shift period too: only shift uses them,
# and the paths between a chain's end register and its port cross the core (scan_out[1] came
# from 800 um inside through the channel beside the clock pin; at the core period the global-
# route stage lost up to 3.2 ns on it and repaired a path that sign-off times at 40 ns).
if {$::dss_mode eq "flow"} {
    set_max_delay 40.0 -from [get_ports {scan_en test_mode}] -to [get_clocks clk]
    set_max_delay 40.0 -from [get_ports {scan_en test_mode}] -to [get_clocks ring_clk]
    set_max_delay 40.0 -from [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}] -to [get_clocks clk]
    set_max_delay 40.0 -to $test_outputs
}

# resets are asynchronous inputs into their two-flop synchronizers; each is referred to its
# own clock with no outside delay, and the bound keeps assertion within one core period of
# the pin
set_input_delay {*}$core_clock -max 0.0 [get_ports rst_n]
set_input_delay {*}$core_clock -min 0.0 [get_ports rst_n]
set_input_delay {*}$ring_clock -max 0.0 [get_ports ring_rst_n]
set_input_delay {*}$ring_clock -min 0.0 [get_ports ring_rst_n]
set_max_delay -ignore_clock_latency 13.0 -from $reset_inputs
set_false_path -hold -from $reset_inputs

# slew limit of the whole block; the SRAM address and mask pins carry a 0.04 ns limit in
# their views that no cell meets at ss, so the flow reads copies without it and these pins
# are held to this limit instead
set_max_transition 0.75 [current_design]

source [file join [file dirname [info script]] crossings.sdc]
