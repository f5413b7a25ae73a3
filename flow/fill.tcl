source [file dirname [info script]]/common.tcl
set ::clock_tree_built 1
load_stage 7_eco_picked

# fill cells only: they carry nothing but the rails, so they cannot touch the routed wires
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
check_placement -verbose
global_connect

# a net may not share its name with an instance (net_names.tcl); the ECO renamed them already
# unless a round was not kept
source [file dirname [info script]]/net_names.tcl
set renamed [rename_nets_apart_from_instances]
puts "fill: $renamed nets renamed apart from instances"

save_stage 8_fill
write_def $flow_build/8_fill.def
