source [file dirname [info script]]/common.tcl
load_stage 4_2_detail_place
hold_back_delay_cells
set_max_fanout 16 [current_design]
set block [ord::get_db_block]

# macro clock pins off the tree
# the tree builder gives macros a tree of their own, clocked well ahead of the registers, so
# the SRAM clock pins leave the clock net here and join the register tree once it is built
set macro_clock_pins {}
foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[[[$iterm getInst] getMaster] isBlock]} {
        lappend macro_clock_pins [list $iterm [$iterm getNet]]
        $iterm disconnect
    }
}
puts "cts: [llength $macro_clock_pins] macro clock pins held off the tree"

# both trees, clock gates balanced against the free branches by their own trees' delay
set tree_buffers [lsort -dictionary [lsearch -all -inline [read_file_lines $setup_dir/cts_cells.txt] *__clkbuf_*]]
clock_tree_synthesis -buf_list $tree_buffers -root_buf [lindex $tree_buffers end] \
    -sink_clustering_enable -repair_clock_nets -apply_ndr none

# the latest gated branch sets the delay of every free branch below, and a gate of the
# weakest drive was the slowest stage of its branch
set gates 0
foreach inst [$block getInsts] {
    if {[regexp {__sdlclkp_[12]$} [[$inst getMaster] getName]]} {
        replace_cell [get_cells [$inst getName]] sky130_fd_sc_hd__sdlclkp_4
        incr gates
    }
}
puts "cts: $gates clock gates at drive 4"

# a strong buffer at each clock pin: the tree builder places its roots at the middle of their
# sinks, a millimetre of wire away, and the port's own driver cannot drive that within the slew
# limit. The tree builder skips a net that a buffer already drives, so this comes after it.
set core [$block getCoreArea]
foreach clock {clk ring_clk} {
    set bterm [$block findBTerm $clock]
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {max([$core yMin], min([$core yMax], ([$box yMin] + [$box yMax]) / 2))}]
    insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_16 -net [get_nets [[$bterm getNet] getName]] \
        -location [list [microns $x] [microns $y]] -buffer_name ${clock}_pin_buffer -net_name ${clock}_pin_buffered
}

# gated branches balanced by hand
source [file dirname [info script]]/clock_balance.tcl
proc update_clock_estimate {} {
    estimate_parasitics -placement
}

# clock gates balanced by hand. The tree builder delays the whole free tree to meet its
# estimate of the gated branches and missed by up to 1.3 ns early and 0.7 ns late at ss, so
# its delay buffers come out, the free tree of each clock is delayed to its latest gated
# branch, and every other gate to the free registers' mean.
set removed 0
foreach inst [$block getInsts] {
    if {![string match delaybuf_* [$inst getName]] || [[$inst getMaster] getName] ni $tree_buffers} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            set input [$iterm getNet]
        }
        if {[$iterm isOutputSignal]} {
            set output [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    foreach iterm [$output getITerms] {
        $iterm disconnect
        $iterm connect $input
    }
    odb::dbNet_destroy $output
    incr removed
}
puts "cts: $removed delay buffers of the tree builder removed"

balance_clock_gates cts

# each macro clock pin joins the leaf net of the nearest register on its own clock net,
# so it is clocked with the registers that launch into it and capture from it.
# A pin further than macro_leaf_reach from every register gets a leaf of its own instead: a
# clock buffer beside the driver of that leaf buffer's input, so that the pin is one buffer
# below the net that feeds the leaf, as the leaf's registers are, and the long wire to the pin
# is on the new buffer's output alone. On the leaf net of a register that far away, the global
# route's clock-wire repair gives the pin a pair of buffers below the leaf buffer (the reach
# of such a pair is 200 um there): in the run of commit 7c1c60f u_line_ram0 clk1, 202 um from
# its nearest register, came behind the leaf buffer and such a pair, 0.774 ns after the port
# registers' mean at ss on the extraction of the filled database (runs/signoff-eco-rounds.rst)
set macro_leaf_reach [dbu 200]
proc hang_macro_pin_above_leaf {iterm} {
    set leaf_net [$iterm getNet]
    set leaf_driver {}
    foreach pin [$leaf_net getITerms] {
        if {[$pin isOutputSignal]} {
            set leaf_driver $pin
        }
    }
    if {$leaf_driver eq {} || ![string match *__clkbuf_* [[[$leaf_driver getInst] getMaster] getName]]} {
        puts "cts: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] stays on [$leaf_net getName]: no clock buffer drives it"
        return
    }
    set parent_net {}
    foreach pin [[$leaf_driver getInst] getITerms] {
        if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
            set parent_net [$pin getNet]
        }
    }
    set parent_driver {}
    foreach pin [$parent_net getITerms] {
        if {[$pin isOutputSignal]} {
            set parent_driver $pin
        }
    }
    if {$parent_driver eq {} || ![string match *__clkbuf_* [[[$parent_driver getInst] getMaster] getName]]} {
        puts "cts: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] stays on [$leaf_net getName]: no clock buffer drives its leaf buffer"
        return
    }
    $iterm disconnect
    $iterm connect $parent_net
    # the connection is an edit outside the resizer, whose estimate must be made again before
    # insert_buffer, or it stops on EST-0104
    estimate_parasitics -placement
    lassign [centre_of [$parent_driver getInst]] x y
    set name [string map {/ _} [[$iterm getInst] getName]]_[[$iterm getMTerm] getName]
    insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_16 \
        -load_pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] \
        -location [list [microns $x] [microns $y]] -buffer_name macro_leaf_$name -net_name macro_leaf_$name
    [$iterm getNet] setSigType CLOCK
    puts [format "cts: %s/%s on a leaf of its own below %s, its buffer beside %s at (%.1f, %.1f) um" \
        [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$parent_net getName] \
        [[$parent_driver getInst] getName] [microns $x] [microns $y]]
}
foreach entry $macro_clock_pins {
    lassign $entry iterm net
    lassign [centre_of $iterm] x y
    set nearest {}
    set best {}
    foreach register [tree_register_pins $net] {
        lassign [centre_of $register] rx ry
        set distance [expr {abs($rx - $x) + abs($ry - $y)}]
        if {$best eq {} || $distance < $best} {
            set best $distance
            set nearest $register
        }
    }
    if {$nearest eq {}} {
        error "no register on the tree of [$net getName] for [[$iterm getInst] getName]"
    }
    $iterm connect [$nearest getNet]
    puts [format "cts: %s/%s on %s, beside %s (%.1f um)" [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
        [[$nearest getNet] getName] [[$nearest getInst] getName] [microns $best]]
    if {$best > $macro_leaf_reach} {
        hang_macro_pin_above_leaf $iterm
    }
}

estimate_parasitics -placement
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement

# port budgets count from the registers' mean clock arrival, which exists only now
set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc $sdc_file

puts "cts: before repair"
report_worst_slack -max
report_worst_slack -min
report_tns -max

# setup first with the delay cells held back, then hold with them free
repair_timing -setup -setup_margin $setup_margin(cts) -skip_buffering -match_cell_footprint
detailed_placement
estimate_parasitics -placement

# hold repair aims a little past zero: the placement estimate of the wires is the slow
# corner's, longer than the fast corner's extraction
set hold_margin 0.05
unset_dont_use [read_file_lines $setup_dir/hold_cells.txt]
repair_timing -hold -hold_margin $hold_margin -match_cell_footprint
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
puts "cts: after repair"
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
report_checks -path_delay max -corner ss -format full_clock_expanded -fields {slew cap fanout} -digits 3
report_checks -path_delay min -corner ff -format full_clock_expanded -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_clock_skew
report_design_area

# supplies of the tree and repair cells
global_connect

save_stage 5_cts
