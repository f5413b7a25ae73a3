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

# register and clock gate clock pins reached from a net through tree buffers alone
set register_clock_pins [dict create]
foreach pin [all_registers -clock_pins] {
    dict set register_clock_pins [sta::sta_to_db_pin $pin] $pin
}
proc tree_sinks {net} {
    global tree_buffers register_clock_pins
    set registers {}
    set gates {}
    set nets [list $net]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$iterm isInputSignal] && [$master getName] in $tree_buffers} {
                foreach output [$inst getITerms] {
                    # dummy loads that balance a branch drive nothing
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                    }
                }
            } elseif {[string match *__sdlclkp_* [$master getName]]} {
                if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"} {
                    lappend gates $iterm
                }
            } elseif {[dict exists $register_clock_pins $iterm] && ![$master isBlock]} {
                lappend registers $iterm
            }
        }
    }
    return [list $registers $gates]
}

proc tree_register_pins {net} {
    return [lindex [tree_sinks $net] 0]
}

proc mean_latency {iterms} {
    global register_clock_pins
    set sum 0.0
    foreach iterm $iterms {
        set sum [expr {$sum + [get_property [dict get $register_clock_pins $iterm] arrival_max_rise]}]
    }
    return [expr {$sum / [llength $iterms]}]
}

# a chain of clock buffers in front of one input pin, at its instance
proc delay_pin {iterm count} {
    set inst [$iterm getInst]
    lassign [centre_of $inst] x y
    set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    for {set index 0} {$index < $count} {incr index} {
        insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_2 -load_pins $pin -location [list [microns $x] [microns $y]] \
            -buffer_name clock_delay -net_name clock_delayed
    }
}

# a delay in front of each pin, sized from the effect of one buffer; lag_proc gives the lag of each
proc delay_pins {pins lag_proc} {
    set lags [$lag_proc]
    set first {}
    foreach iterm $pins {
        if {[dict exists $lags $iterm] && [dict get $lags $iterm] > 0.1} {
            delay_pin $iterm 1
            lappend first $iterm
        }
    }
    estimate_parasitics -placement
    set after [$lag_proc]
    set count [llength $first]
    foreach iterm $first {
        set step [expr {max(0.05, [dict get $lags $iterm] - [dict get $after $iterm])}]
        set more [expr {int(round([dict get $after $iterm] / $step))}]
        if {$more > 0} {
            delay_pin $iterm $more
            incr count $more
        }
    }
    estimate_parasitics -placement
    return $count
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

# the nets that the pin buffers drive
set clock_nets {}
foreach clock {clk ring_clk} {
    foreach iterm [[[$block findBTerm $clock] getNet] getITerms] {
        lappend clock_nets [[[$iterm getInst] findITerm X] getNet]
    }
}

# lag of each gate's registers behind the mean of its clock's free registers, by CLK pin
proc gate_lags {} {
    global clock_nets
    set lags [dict create]
    foreach net $clock_nets {
        lassign [tree_sinks $net] free gates
        set free_mean [mean_latency $free]
        foreach gate $gates {
            set behind [tree_register_pins [[[$gate getInst] findITerm GCLK] getNet]]
            if {[llength $behind]} {
                dict set lags $gate [expr {$free_mean - [mean_latency $behind]}]
            }
        }
    }
    return $lags
}

# the roots of the free trees: loads of the buffered pin net with no gate behind them
set free_roots [dict create]
foreach net $clock_nets {
    foreach iterm [$net getITerms] {
        set output [[$iterm getInst] findITerm X]
        if {[$iterm isInputSignal] && $output ne "NULL" && [llength [lindex [tree_sinks [$output getNet]] 1]] == 0} {
            dict set free_roots $iterm $net
        }
    }
}

# lag of each free tree's root behind its clock's latest gated branch
proc root_lags {} {
    global free_roots
    set gate_lags [gate_lags]
    set lags [dict create]
    dict for {root net} $free_roots {
        set latest 0.0
        foreach gate [lindex [tree_sinks $net] 1] {
            if {[dict exists $gate_lags $gate]} {
                set latest [expr {min($latest, [dict get $gate_lags $gate])}]
            }
        }
        dict set lags $root [expr {-$latest}]
    }
    return $lags
}

estimate_parasitics -placement
set lags [dict values [gate_lags]]
puts [format "cts: gate lags from %.3f to %.3f ns at ss" [tcl::mathfunc::min {*}$lags] [tcl::mathfunc::max {*}$lags]]
set count [delay_pins [dict keys [root_lags]] root_lags]
set count [expr {$count + [delay_pins [dict keys [gate_lags]] gate_lags]}]

# a second pass for the gates that one buffer's step left short
set count [expr {$count + [delay_pins [dict keys [gate_lags]] gate_lags]}]
set lags [dict values [gate_lags]]
puts [format "cts: %d delay buffers; gate lags from %.3f to %.3f ns at ss" $count [tcl::mathfunc::min {*}$lags] [tcl::mathfunc::max {*}$lags]]

# each macro clock pin joins the leaf net of the nearest register on its own clock net,
# so it is clocked with the registers that launch into it and capture from it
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
