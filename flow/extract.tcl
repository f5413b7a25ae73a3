source [file dirname [info script]]/common.tcl
set ::clock_tree_built 1
set stage $::env(EXTRACT_STAGE)
load_stage $stage

# extraction changes the wires in memory, so it runs in a session of its own that saves nothing
set rules_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
foreach corner {ss ff} rules {max min} {
    define_process_corner -ext_model_index 0 $corner
    extract_parasitics -ext_model_file $rules_dir/rules.openrcx.sky130A.$rules.calibre
    write_spef $flow_build/$stage.$corner.spef
}
