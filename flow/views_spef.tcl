source [file dirname [info script]]/common.tcl
set views_dir $::env(VIEWS_DIR)
set corner $::env(VIEWS_CORNER)
set rules $::env(VIEWS_RULES)

read_db $flow_build/route/final.odb

# the kit's via resistance, ohms a cut, from its nominal technology LEF; the platform's gives
# none, and sign-off sets these values before it extracts
set kit_lef [read_file_lines $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef]
foreach cut {mcon via via2 via3 via4} {
    set start [lsearch -exact $kit_lef "LAYER $cut"]
    set end [lsearch -exact $kit_lef "END $cut"]
    set found [lsearch -regexp -inline [lrange $kit_lef $start $end] {^\s*RESISTANCE [0-9.]+ ;}]
    if {$start < 0 || $end < $start || $found eq ""} {
        error "no resistance for $cut in the kit's technology LEF"
    }
    set ohms [lindex $found 1]
    [[ord::get_db_tech] findLayer $cut] setResistance $ohms
    puts "views: $cut $ohms ohm a cut"
}

# extraction changes the wires in memory, so this session saves nothing but the SPEF
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rules.calibre
write_spef $views_dir/dunkeld_sse.$corner.spef
puts "views: $views_dir/dunkeld_sse.$corner.spef from the $rules rules"
