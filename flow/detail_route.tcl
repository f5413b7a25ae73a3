source [file dirname [info script]]/common.tcl
set ::clock_tree_built 1
load_stage 6_grt

# signals on met1 to met4, as set_layers gave the global route
set route_options [list -verbose 1 -output_drc $flow_build/7_drt_violations.rpt]
detailed_route {*}$route_options

# antennas left by the detailed routes: diodes, then a new route of the nets they touch; two
# rounds left one net over the rule in the closure run, so up to three are made. The flag lets
# the global route of the diodes' nets end with overflow instead of stopping the stage
# (repair_antennas sets the router's allowance from it; see global_route.tcl)
for {set round 1} {$round <= 3 && [check_antennas] > 0} {incr round} {
    repair_antennas sky130_fd_sc_hd__diode_2 -iterations 1 -ratio_margin 30 -allow_congestion
    detailed_route {*}$route_options
}
check_antennas -report_file $flow_build/7_drt_antennas.rpt

if {![design_is_routed]} {
    error "nets left unrouted"
}
report_design_area

global_connect
save_stage 7_drt

# figures from the routed wires, after the save, since extraction drops the router's patches;
# the slow rules serve both corners here, so hold reads a little optimistic
if {[catch {
    define_process_corner -ext_model_index 0 ss
    extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
} message]} {
    puts "drt: no extraction, $message"
} else {
    # the timer takes the extracted wires only through a written and reread spef
    write_spef $flow_build/7_drt.ss.spef
    read_spef $flow_build/7_drt.ss.spef
    puts "drt: extracted"
    report_worst_slack -max
    report_worst_slack -min
    report_tns -max
    report_tns -min
    report_checks -path_delay max -corner ss -format full_clock_expanded -digits 3
}
