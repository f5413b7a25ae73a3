set block [ord::get_db_block]
set scan_ins [lmap index {0 1 2 3 4 5 6 7} {$block findBTerm "scan_in\[$index\]"}]
set scan_outs [lmap index {0 1 2 3 4 5 6 7} {$block findBTerm "scan_out\[$index\]"}]
set core_chains 7

proc is_scan_flop {inst} {
    return [expr {[[$inst getMaster] findMTerm SCD] ne "NULL"}]
}

# clock domain of every scan flop: follow each clock port through buffers, inverters and
# clock gates to the flops' clock pins
proc trace_domain {port domain} {
    upvar flop_domain flop_domain
    set nets [list [[[ord::get_db_block] findBTerm $port] getNet]]
    set seen {}
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            set master [[$inst getMaster] getName]
            if {[is_scan_flop $inst] && $pin eq "CLK"} {
                dict set flop_domain [$inst getName] $domain
            } elseif {[regexp {__(clkbuf|buf|clkinv|inv|sdlclkp|dlclkp)_} $master] && $pin in {A CLK}} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                    }
                }
            }
        }
    }
}
set flop_domain [dict create]
trace_domain clk clk
trace_domain ring_clk ring_clk

# a synchroniser's first stage takes its data from the other domain, or a constant while
# its reset is asynchronous (reset synchroniser); no chain may end on one
proc first_stage {inst} {
    upvar flop_domain flop_domain
    set net [[$inst findITerm D] getNet]
    if {$net eq "NULL"} {
        return 0
    }
    foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} {
            continue
        }
        set source [$driver getInst]
        if {[[$source getMaster] getName] eq "sky130_fd_sc_hd__conb_1"} {
            return [expr {[$inst findITerm RESET_B] ne "NULL" || [$inst findITerm SET_B] ne "NULL"}]
        }
        if {[dict exists $flop_domain [$source getName]]
            && [dict get $flop_domain [$source getName]] ne [dict get $flop_domain [$inst getName]]} {
            return 1
        }
    }
    return 0
}

# order flops as a U: up the west half of their stripe and down the east half, in bands
# of band_height with the direction alternating, so both chain ends lie at the south edge
# where the scan ports are
set band_height 20.0
proc flop_xy {inst} {
    set box [$inst getBBox]
    return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc serpentine {insts going_north} {
    global band_height
    set keyed {}
    foreach inst $insts {
        lassign [flop_xy $inst] x y
        set band [expr {int(floor($y / $band_height))}]
        if {!$going_north} {
            set band [expr {-$band}]
        }
        set along [expr {$band % 2 ? -$x : $x}]
        lappend keyed [list $band $along $inst]
    }
    return [lmap item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {lindex $item 2}]
}

proc u_order {insts} {
    set by_x [lsort -real -index 0 [lmap inst $insts {list [lindex [flop_xy $inst] 0] $inst}]]
    set half [expr {[llength $by_x] / 2}]
    set west [lmap item [lrange $by_x 0 [expr {$half - 1}]] {lindex $item 1}]
    set east [lmap item [lrange $by_x $half end] {lindex $item 1}]
    return [concat [serpentine $west 1] [serpentine $east 0]]
}

set core_flops {}
set ring_flops {}
foreach inst [$block getInsts] {
    if {![is_scan_flop $inst]} {
        continue
    }
    if {![dict exists $flop_domain [$inst getName]]} {
        error "scan flop [$inst getName] has no traced clock"
    }
    if {[dict get $flop_domain [$inst getName]] eq "clk"} {
        lappend core_flops $inst
    } else {
        lappend ring_flops $inst
    }
}

# core flops in seven stripes of equal count, west to east
set chains {}
set by_x [lmap item [lsort -real -index 0 [lmap inst $core_flops {list [lindex [flop_xy $inst] 0] $inst}]] {lindex $item 1}]
set per_chain [expr {int(ceil([llength $by_x] / double($core_chains)))}]
for {set chain 0} {$chain < $core_chains} {incr chain} {
    lappend chains [u_order [lrange $by_x [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]]
}
lappend chains [u_order $ring_flops]

proc drives_signal {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
            return 1
        }
    }
    return 0
}

# a buffer at a scan port, placed at the pin for the legaliser to move
set port_buffer [[ord::get_db] findMaster sky130_fd_sc_hd__buf_4]
proc buffer_at {bterm name} {
    global port_buffer
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block $port_buffer $name]
    set box [$bterm getBBox]
    $inst setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    $inst setPlacementStatus PLACED
    return $inst
}

set tie [[ord::get_db] findMaster sky130_fd_sc_hd__conb_1]

# stitch: SCD from the port or the previous flop's Q, the last Q to the port
foreach order $chains scan_in $scan_ins scan_out $scan_outs index {0 1 2 3 4 5 6 7} {
    # a chain never ends on a synchroniser's first stage: trailing first stages move to its head
    set moves 0
    while {[first_stage [lindex $order end]]} {
        if {[incr moves] > [llength $order]} {
            error "scan chain $index holds only synchroniser first stages"
        }
        set order [linsert [lrange $order 0 end-1] 0 [lindex $order end]]
    }

    # scan inputs drive nothing in the rtl, so port buffering left them bare
    set buffer [buffer_at $scan_in scan_in_buffer_$index]
    [$buffer findITerm A] connect [$scan_in getNet]
    set previous [odb::dbNet_create $block scan_in_buffered_$index]
    [$buffer findITerm X] connect $previous
    foreach inst $order {
        [$inst findITerm SCD] connect $previous
        set previous [[$inst findITerm Q] getNet]
    }

    # the rtl ties the scan output low, through the port buffer; the last flop drives it instead
    set port_driver ""
    foreach iterm [[$scan_out getNet] getITerms] {
        if {[$iterm isOutputSignal] && [[$iterm getInst] getMaster] ne $tie} {
            set port_driver [$iterm getInst]
        }
    }
    if {$port_driver eq ""} {
        # the port's old net would keep the port's name in the netlist beside the new one: it
        # is renamed while it still feeds other ports or port buffers, else it goes with its tie
        set old_net [$scan_out getNet]
        $scan_out disconnect
        set loads [lsearch -all -inline -not [lmap iterm [$old_net getITerms] {$iterm isOutputSignal}] 1]
        if {[llength $loads] > 0 || [llength [$old_net getBTerms]] > 0} {
            $old_net rename scan_tie_$index
        } else {
            foreach iterm [$old_net getITerms] {
                set source [$iterm getInst]
                $iterm disconnect
                if {[$source getMaster] eq $tie && ![drives_signal $source]} {
                    odb::dbInst_destroy $source
                }
            }
            odb::dbNet_destroy $old_net
        }
        set port_net [odb::dbNet_create $block scan_out_port_$index]
        $scan_out connect $port_net
        set port_driver [buffer_at $scan_out scan_out_buffer_$index]
        [$port_driver findITerm X] connect $port_net
    }
    set input [$port_driver findITerm A]
    set tie_net [$input getNet]
    if {$tie_net ne "NULL"} {
        $input disconnect
        if {[llength [$tie_net getITerms]] <= 1} {
            foreach iterm [$tie_net getITerms] {
                set source [$iterm getInst]
                $iterm disconnect
                if {[$source getMaster] eq $tie && ![drives_signal $source]} {
                    odb::dbInst_destroy $source
                }
            }
            odb::dbNet_destroy $tie_net
        }
    }
    $input connect $previous

    puts [format "scan: chain %d, %d flops, %s from %s" $index [llength $order] \
        [expr {$index < $core_chains ? "clk" : "ring_clk"}] [[lindex $order 0] getName]]
}
