source [file dirname [info script]]/common.tcl
load_stage 3_pdn
hold_back_delay_cells

# synthesis buffers out, a buffer at every port
remove_buffers
buffer_ports -inputs -outputs -buffer_cell sky130_fd_sc_hd__buf_4

# the scan enable, the resets and the broadcast registers drive thousands of pins; the resizer
# builds a buffer tree for them only against a fanout limit, and a daisy chain otherwise
set_max_fanout 16 [current_design]
repair_design -pre_placement -match_cell_footprint

# conb_1 beside some cells breaks npc.2
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# target density of the placer's bins: the cells need their area over the rows that the soft
# blockages leave free, and 0.05 above that spreads them; 0.60 at the least
set block [ord::get_db_block]
set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [microns [$box dx]] * [microns [$box dy]]}]
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    set row_area [expr {$row_area - [microns [$box getDX]] * [microns [$box getDY]]}]
}
set cell_area 0.0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        set cell_area [expr {$cell_area + [microns [$box getDX]] * [microns [$box getDY]]}]
    }
}
set density [expr {max(0.60, $cell_area / $row_area + 0.05)}]
puts [format "placement: %.0f um2 of cells over %.0f um2 of free rows, density %.2f" $cell_area $row_area $density]
global_placement -timing_driven -density $density

source [file dirname [info script]]/scan_stitch.tcl

estimate_parasitics -placement
report_worst_slack -max
report_tns -max

# supplies of the cells added since the grid
global_connect

save_stage 4_1_global_place
