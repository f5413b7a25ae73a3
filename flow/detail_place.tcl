source [file dirname [info script]]/common.tcl
load_stage 4_1_global_place
hold_back_delay_cells
set_max_fanout 16 [current_design]

estimate_parasitics -placement
repair_design -match_cell_footprint

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
estimate_parasitics -placement
# sizing, pin swaps and cloning only: rebuffering here strung dozens of buf_1 on one path
# and cost 1.7 ns; long wires were buffered by repair_design
repair_timing -setup -setup_margin $setup_margin(place) -skip_buffering -match_cell_footprint
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

# supplies of the cells added since the grid
global_connect

save_stage 4_2_detail_place
write_def $flow_build/4_2_detail_place.def
