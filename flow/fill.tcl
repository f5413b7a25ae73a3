source [file dirname [info script]]/common.tcl
set ::clock_tree_built 1
load_stage 7_eco

# fill cells only: they carry nothing but the rails, so they cannot touch the routed wires
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
check_placement -verbose
global_connect

# a net may not share its name with an instance, since a verilog netlist cannot hold both; the
# placement's own tie cells named their nets after themselves
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] ne "NULL"} {
        set new ${name}_net
        if {[$block findNet $new] ne "NULL"} {
            error "cannot rename net $name: $new exists"
        }
        $net rename $new
        incr renamed
    }
}
puts "fill: $renamed nets renamed apart from instances"

save_stage 8_fill
write_def $flow_build/8_fill.def
