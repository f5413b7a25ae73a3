source [file dirname [info script]]/common.tcl
set ::clock_tree_built 1
load_stage 5_cts
hold_back_delay_cells
set_max_fanout 16 [current_design]
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# capacity left to the global router per layer: met1 keeps room for cell pins and their
# access, met2 for the met1-to-met3 stacks; the stock 0.2 everywhere packs met1 and met2
# tighter than the detailed router can finish in reasonable time; 0.6 on met1 and 0.4 on
# met2 left overflow after 19 extra iterations
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1

proc slew_violation_count {} {
    return [sta::max_slew_violation_count]
}

proc route_figures {label} {
    puts "grt: $label"
    report_worst_slack -max
    report_worst_slack -min
    report_tns -max
    report_tns -min
}

# global_route stops on any overflow left after its iterations; the database is kept then
# for a look at the congestion beside the report
if {[catch {global_route -congestion_iterations 50 -verbose \
        -congestion_report_file $flow_build/6_grt_congestion.rpt} message]} {
    write_db $flow_build/6_grt_overflow.odb
    error $message
}
estimate_parasitics -global_routing
route_figures "routed"

# wire repair with routed parasitics, then setup and hold to the stage margin
repair_design -match_cell_footprint
global_route -start_incremental
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin(grt) -skip_buffering -match_cell_footprint
unset_dont_use [read_file_lines $setup_dir/hold_cells.txt]
repair_timing -hold -hold_margin 0.05 -match_cell_footprint
global_route -start_incremental
detailed_placement
global_route -end_incremental

# antennas, with the margin that the macro pins' gate area needs in the layout
repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas

# the hold cells and diodes load the nets again and their incremental routes can take a
# longer way: a second wire repair, routed incrementally, then hold once more and antennas
estimate_parasitics -global_routing
puts "grt: [slew_violation_count] pins over their slew limit after the antenna repair"
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
repair_timing -hold -hold_margin 0.05 -match_cell_footprint
global_route -start_incremental
detailed_placement
global_route -end_incremental
repair_antennas sky130_fd_sc_hd__diode_2 -iterations 3 -ratio_margin 30
check_placement -verbose
check_antennas
estimate_parasitics -global_routing
puts "grt: [slew_violation_count] pins over their slew limit after the second repair"

estimate_parasitics -global_routing
route_figures "repaired"
report_checks -path_delay max -corner ss -format full_clock_expanded -fields {slew cap fanout} -digits 3
report_checks -path_delay min -corner ff -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

# supplies of the repair cells and diodes
global_connect

save_stage 6_grt
