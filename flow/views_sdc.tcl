source [file dirname [info script]]/common.tcl
set views_dir $::env(VIEWS_DIR)
set mode $::env(VIEWS_MODE)

# all three corners, so that each port budget refers to the register nearest the mean clock
# arrival at every corner
set corners {ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95}
define_corners {*}$corners
foreach corner $corners {
    read_liberty -corner $corner $cell_lib_dir/sky130_fd_sc_hd__$corner.lib
    foreach lib [lsort [glob $setup_dir/sram/*.lib]] {
        read_liberty -corner $corner $lib
    }
}
read_db $flow_build/route/final.odb
foreach corner $corners {
    read_spef -corner $corner $views_dir/dunkeld_sse.$corner.spef
}

set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
write_sdc -no_timestamp $views_dir/dunkeld_sse.$mode.sdc
foreach clock {clk ring_clk} {
    foreach corner $corners {
        puts [format "views: %s mean arrival at its registers %.3f ns at %s" $clock [mean_clock_arrival $clock $corner] $corner]
    }
}

# the written file stands alone: no source, and every value a number (object names in braces
# may hold a dollar sign)
set lines [read_file_lines $views_dir/dunkeld_sse.$mode.sdc]
set sourced [lsearch -all -inline -regexp $lines {^\s*(source|include)\s}]
set variables [lmap line $lines {expr {[string first {$} [regsub -all {\{[^{}]*\}} $line {}]] >= 0 ? $line : [continue]}}]
if {[llength $sourced] || [llength $variables]} {
    error "dunkeld_sse.$mode.sdc refers to other files or variables: [lindex [concat $sourced $variables] 0]"
}
puts "views: $views_dir/dunkeld_sse.$mode.sdc, [llength $lines] lines"
