# clock gates balanced against the free tree by hand, after the tree is built (cts.tcl, with
# placement estimates) and again after the clock wires are repaired (global_route.tcl, with the
# global route's wires). The caller defines update_clock_estimate, which brings the wire
# estimate up to date after buffers are added, and tree_buffers, the clock buffer masters.

# The coarse part of a lag is taken by delay cells, the rest by clock buffers. With clkbuf_2
# alone the gate balancing of the runs of commits e35b65d, 2f8b9e0 and 15473f8 at global route
# inserted 576 buffers (lags up to 1.409 ns before it), against 164 in the run of commit
# 7c54a8f, which completed its route, and every later incremental route of the stage in those
# runs stopped or did not end. clkdlybuf4s25_1 gives 0.426 ns at ss into a small load against
# clkbuf_2's 0.139 (Liberty, second slew index, lowest load), and its ss-to-ff ratio is 2.88
# against 2.67, so a lag of 1.4 ns takes four cells instead of ten.
set clock_delay_cell sky130_fd_sc_hd__clkdlybuf4s25_1
set clock_coarse_lag 0.45

# register and clock gate clock pins reached from a net through tree buffers and delay cells
proc tree_sinks {net} {
    global tree_buffers register_clock_pins clock_delay_cell
    set registers {}
    set gates {}
    set nets [list $net]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$iterm isInputSignal] && ([$master getName] in $tree_buffers || [$master getName] eq $clock_delay_cell)} {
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

# a chain of clock buffers or delay cells in front of one input pin, at its instance
proc delay_pin {iterm count {cell sky130_fd_sc_hd__clkbuf_2}} {
    set inst [$iterm getInst]
    lassign [centre_of $inst] x y
    set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    for {set index 0} {$index < $count} {incr index} {
        insert_buffer -buffer_cell $cell -load_pins $pin -location [list [microns $x] [microns $y]] \
            -buffer_name clock_delay -net_name clock_delayed
    }
}

# a delay in front of each pin, sized from the effect of one delay cell for the lags over
# clock_coarse_lag (rounded down, so that none overshoots), then from the effect of one buffer
# for what is left; lag_proc gives the lag of each
proc delay_pins {pins lag_proc} {
    global clock_delay_cell clock_coarse_lag
    set lags [$lag_proc]
    set coarse {}
    foreach iterm $pins {
        if {[dict exists $lags $iterm] && [dict get $lags $iterm] > $clock_coarse_lag} {
            delay_pin $iterm 1 $clock_delay_cell
            lappend coarse $iterm
        }
    }
    set coarse_count [llength $coarse]
    if {$coarse_count} {
        update_clock_estimate
        set after [$lag_proc]
        foreach iterm $coarse {
            set step [expr {max(0.2, [dict get $lags $iterm] - [dict get $after $iterm])}]
            set more [expr {int(floor([dict get $after $iterm] / $step))}]
            if {$more > 0} {
                delay_pin $iterm $more $clock_delay_cell
                incr coarse_count $more
            }
        }
        update_clock_estimate
        set lags [$lag_proc]
    }
    set first {}
    foreach iterm $pins {
        if {[dict exists $lags $iterm] && [dict get $lags $iterm] > 0.1} {
            delay_pin $iterm 1
            lappend first $iterm
        }
    }
    update_clock_estimate
    set after [$lag_proc]
    set count [expr {$coarse_count + [llength $first]}]
    foreach iterm $first {
        set step [expr {max(0.05, [dict get $lags $iterm] - [dict get $after $iterm])}]
        set more [expr {int(round([dict get $after $iterm] / $step))}]
        if {$more > 0} {
            delay_pin $iterm $more
            incr count $more
        }
    }
    update_clock_estimate
    return $count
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

# the free tree of each clock delayed to its latest gated branch, every other gate to the free
# registers' mean; label starts the lines that report it
proc balance_clock_gates {label} {
    global register_clock_pins clock_nets free_roots
    set block [ord::get_db_block]

    # register and macro clock pins, for the arrival of each
    set register_clock_pins [dict create]
    foreach pin [all_registers -clock_pins] {
        dict set register_clock_pins [sta::sta_to_db_pin $pin] $pin
    }

    # the nets that the clock pin buffers drive
    set clock_nets {}
    foreach clock {clk ring_clk} {
        foreach iterm [[[$block findBTerm $clock] getNet] getITerms] {
            lappend clock_nets [[[$iterm getInst] findITerm X] getNet]
        }
    }

    # the roots of the free trees: loads of the buffered pin net with no gate behind them. A
    # clock-wire repair buffer on that net is passed through: behind it, the roots are its loads
    # (at global route in the release run the pin net itself was repaired, and no root was found)
    set free_roots [dict create]
    foreach net $clock_nets {
        set level [list $net]
        while {[llength $level]} {
            set below {}
            foreach branch $level {
                foreach iterm [$branch getITerms] {
                    set output [[$iterm getInst] findITerm X]
                    if {![$iterm isInputSignal] || $output eq "NULL" || [$output getNet] eq "NULL"} {
                        continue
                    }
                    if {[llength [lindex [tree_sinks [$output getNet]] 1]] == 0} {
                        dict set free_roots $iterm $net
                    } elseif {[string match clock_repair* [[$iterm getInst] getName]]} {
                        lappend below [$output getNet]
                    }
                }
            }
            set level $below
        }
    }
    puts "$label: [dict size $free_roots] free tree roots"

    update_clock_estimate
    set lags [dict values [gate_lags]]
    puts [format "%s: gate lags from %.3f to %.3f ns at ss" $label [tcl::mathfunc::min {*}$lags] [tcl::mathfunc::max {*}$lags]]
    set count [delay_pins [dict keys [root_lags]] root_lags]
    set count [expr {$count + [delay_pins [dict keys [gate_lags]] gate_lags]}]

    # a second pass for the gates that one buffer's step left short
    set count [expr {$count + [delay_pins [dict keys [gate_lags]] gate_lags]}]
    set lags [dict values [gate_lags]]
    puts [format "%s: %d delay buffers; gate lags from %.3f to %.3f ns at ss" $label $count [tcl::mathfunc::min {*}$lags] [tcl::mathfunc::max {*}$lags]]
}
