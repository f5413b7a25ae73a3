# worst setup slack of each SRAM's read at ss, from the macro clock through its data outputs
source flow/common.tcl
set odb_file $::env(READ_ODB)
set spef_file $::env(READ_SPEF)

define_corners ss
read_liberty -corner ss $cell_lib_dir/sky130_fd_sc_hd__ss_100C_1v60.lib
foreach lib [lsort [glob $setup_dir/sram/*.lib]] {
    read_liberty -corner ss $lib
}
read_db $odb_file
set ::clock_tree_built 1
read_sdc constraints/func.sdc
read_spef -corner ss $spef_file
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set failed 0
puts [format "%-14s %-36s %9s  %s" macro master "slack ns" endpoint]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set outputs [get_pins -quiet [$inst getName]/dout*]
    if {![llength $outputs]} {
        puts "FAIL read paths: no data outputs on [$inst getName]"
        incr failed
        continue
    }
    set paths [find_timing_paths -through $outputs -path_delay max -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
        puts "FAIL read paths: no timed path through [$inst getName]/dout*"
        incr failed
        continue
    }
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    set endpoint [get_full_name [get_property $path endpoint]]
    puts [format "%-14s %-36s %9.3f  %s" [lindex [split [$inst getName] /] 0] [[$inst getMaster] getName] $slack $endpoint]
    if {$slack < 0} {
        incr failed
    }
}
if {$failed} {
    puts "read paths: FAIL, $failed macros with a negative or missing read"
    exit 1
}
puts "read paths: PASS, every read meets setup at ss (SRAM typical view, derated)"
