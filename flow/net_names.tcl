# a net may not share its name with an instance: a verilog netlist cannot hold both, and a spef
# names a net's inner nodes NET:INDEX, which the timer reads as a pin of the instance of that
# name (STA-1652, "pin ... not found", on the nets that the placement's tie cells and macro
# input buffers named after themselves). Each such net gets the suffix _net.
proc rename_nets_apart_from_instances {} {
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
    return $renamed
}
