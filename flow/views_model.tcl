source [file dirname [info script]]/common.tcl
set views_dir $::env(VIEWS_DIR)
set corner $::env(VIEWS_CORNER)

# one corner in the session: with several loaded, a fast model takes the slow clock-to-output
read_liberty $cell_lib_dir/sky130_fd_sc_hd__$corner.lib
foreach lib [lsort [glob $setup_dir/sram/*.lib]] {
    read_liberty $lib
}
read_db $flow_build/route/final.odb
read_spef $views_dir/dunkeld_sse.$corner.spef

set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)

write_timing_model -library_name dunkeld_sse_$corner -cell_name dunkeld_sse $views_dir/dunkeld_sse.$corner.lib
puts "views: $views_dir/dunkeld_sse.$corner.lib"
