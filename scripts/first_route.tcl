# The first whole global route of the global-route stage, alone, on a clock-tree database:
# the same layer adjustments and iterations as flow/global_route.tcl, before any repair.
# Environment: FLOW_BUILD and SETUP_DIR of the build to read, FIRST_ROUTE_ODB to write.
# Used to judge a floorplan or placement change at its cause (scripts/route_detours.py),
# without the whole stage.
foreach {name value} {FLOW_BUILD build/flow SETUP_DIR build/setup SDC constraints/dunkeld_sse.sdc} {
    if {![info exists ::env($name)]} {
        set ::env($name) $value
    }
}
source [file join [file dirname [info script]] .. flow common.tcl]
set ::clock_tree_built 1
load_stage 5_cts
hold_back_delay_cells
set_global_routing_layer_adjustment met1 0.35
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1
global_route -congestion_iterations 50 -verbose
write_db $::env(FIRST_ROUTE_ODB)
