proc give_up {reason} {
    puts "clock_report: $reason"
    puts "CLOCKS FAIL"
    exit 1
}

# database after clock tree synthesis, and the mode's constraints
if {![info exists ::env(CLOCK_ODB)] || $::env(CLOCK_ODB) eq ""} {
    give_up "set CLOCK_ODB to a database after clock tree synthesis (for example build/flow/5_cts.odb)"
}
set database $::env(CLOCK_ODB)
set mode_sdc [expr {[info exists ::env(CLOCK_SDC)] ? $::env(CLOCK_SDC) : "constraints/func.sdc"}]
foreach file [list $database $mode_sdc] {
    if {![file readable $file]} {
        give_up "cannot read $file"
    }
}

# views and corners as the flow reads them
foreach {name value} {FLOW_BUILD build/flow SETUP_DIR build/setup SDC constraints/dunkeld_sse.sdc} {
    if {![info exists ::env($name)]} {
        set ::env($name) $value
    }
}
source [file join [file dirname [info script]] .. flow common.tcl]
read_timing_views
if {[catch {read_db $database} message]} {
    give_up "cannot read $database: $message"
}
set block [ord::get_db_block]

# the port budgets count from the mean arrival only once the tree is built
set ::clock_tree_built 1
if {[catch {read_sdc $mode_sdc} message]} {
    give_up "cannot read $mode_sdc: $message"
}
source $setup_dir/layer_rc.tcl
set_propagated_clock [all_clocks]

# on a routed database the wires are there: with CLOCK_EXTRACT_STAGE the report reads the
# extraction of that flow stage (flow/extract.tcl, slow rules at ss and fast rules at ff, in a
# session of its own, as the ECO stage does), and the stage's database must be the one read
# above. Without it the wires are estimated from the placement, which is what the clock-tree
# database has. On the routed database of the run of commit 25612b7 the estimate put the port
# registers 0.334 ns from their mean at ss, where sign-off's extracted port skew read 0.284 ns
if {[info exists ::env(CLOCK_EXTRACT_STAGE)] && $::env(CLOCK_EXTRACT_STAGE) ne ""} {
    set stage $::env(CLOCK_EXTRACT_STAGE)
    set stage_db $flow_build/$stage.odb
    if {![file readable $stage_db] || [catch {exec cmp -s $database $stage_db}]} {
        give_up "CLOCK_EXTRACT_STAGE $stage: $stage_db is missing or is not the database $database"
    }
    set extract_log $flow_build/${stage}_clock_extract.log
    if {[catch {exec env EXTRACT_STAGE=$stage openroad -exit -no_init -threads [ord::thread_count] \
            [file join [file dirname [info script]] .. flow extract.tcl] > $extract_log 2>@1} message]} {
        give_up "the extraction of $stage stopped ($extract_log): $message"
    }
    foreach corner {ss ff} {
        set spef $flow_build/$stage.$corner.spef
        if {![file readable $spef]} {
            give_up "no extraction $spef"
        }
        if {[catch {read_spef -corner $corner $spef} message]} {
            give_up "cannot read $spef: $message"
        }
    }
    puts "clock_report: $database, $mode_sdc, clocks propagated, wires from the extraction of $stage"
} else {
    estimate_parasitics -placement
    puts "clock_report: $database, $mode_sdc, clocks propagated, wires estimated from placement"
}

set failures 0
proc result {ok item detail} {
    global failures
    if {$ok} {
        puts "PASS $item: $detail"
    } else {
        puts "FAIL $item: $detail"
        incr failures
    }
}

# register and macro clock pins. The clock pin of an SRAM port whose chip select is tied off
# (csbN driven by a tie cell) starts and ends no path, and is left out, by name
set macro_pins [dict create]
set register_pins [dict create]
set disabled_ports {}
proc tied_off {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return 0
    }
    foreach other [$net getITerms] {
        if {[$other isOutputSignal] && [[[$other getInst] getMaster] getName] eq "sky130_fd_sc_hd__conb_1"} {
            return 1
        }
    }
    return 0
}
foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
        set select [$inst findITerm [regsub {^clk} [[$iterm getMTerm] getName] csb]]
        if {$select ne "NULL" && [tied_off $select]} {
            lappend disabled_ports [get_full_name $pin]
            continue
        }
        dict set macro_pins $pin 1
    } else {
        dict set register_pins $pin 1
    }
}
if {![dict size $macro_pins]} {
    give_up "no macro clock pin found"
}
puts "clock_report: [llength $disabled_ports] macro clock pins of ports with a tied chip select left out: [join [lsort $disabled_ports] {, }]"

# a tree exists: clock cells in the design, and no register or macro clock pin on a clock port's net
set tree_cells [read_file_lines $setup_dir/cts_cells.txt]
set tree_count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $tree_cells} {
        incr tree_count
    }
}
if {!$tree_count} {
    give_up "no clock tree: no cell of the clock tree cell list in $database"
}
set clock_names {}
foreach clock [all_clocks] {
    set name [get_name $clock]
    lappend clock_names $name
    foreach source [get_property $clock sources] {
        set bterm [$block findBTerm [get_full_name $source]]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
            give_up "no net on the source [get_full_name $source] of $name"
        }
        set direct 0
        foreach iterm [[$bterm getNet] getITerms] {
            set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            if {[dict exists $register_pins $pin] || [dict exists $macro_pins $pin]} {
                incr direct
            }
        }
        if {$direct} {
            give_up "no clock tree: the net of port [$bterm getName] drives $direct clock pins with no buffer between"
        }
    }
}
puts "clock_report: $tree_count clock tree cells, clocks [join $clock_names {, }]"

# registers that launch to an output port, and those that capture from an input port; bounds
# set with -ignore_clock_latency (the resets) leave the latency out and are skipped
set inputs {}
foreach port [all_inputs] {
    if {![sta::is_clock_src [sta::get_port_pin $port]]} {
        lappend inputs $port
    }
}
set port_pins [dict create]
set port_macros 0
foreach end [find_timing_paths -from $inputs -path_delay max -group_path_count 1000000 \
        -endpoint_path_count 1 -unique_paths_to_endpoint] {
    if {[$end is_path_delay] || !([$end is_check] || [$end is_latch_check])} {
        continue
    }
    dict set port_pins [[$end target_clk_path] pin] 1
}
foreach pin [get_fanin -to [all_outputs] -flat -startpoints_only -trace_arcs enabled] {
    if {[dict exists $register_pins $pin] || [dict exists $macro_pins $pin]} {
        dict set port_pins $pin 1
    }
}
foreach pin [dict keys $port_pins] {
    if {[dict exists $macro_pins $pin]} {
        dict unset port_pins $pin
        incr port_macros
    }
}
if {$port_macros} {
    puts "clock_report: $port_macros macro clock pins on port paths, held to the macro limit"
}

# the active edge of a clock pin, from the arc that launches its output
proc active_edge {vertex} {
    set active rise
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
        set edge [$edges next]
        if {[$edge role] in {"Reg Clk to Q" "Latch En to Q"}} {
            set active [[lindex [$edge timing_arcs] 0] from_edge_name]
        }
    }
    $edges finish
    return $active
}

# arrival at each clock pin after its clock's edge, midway between the early and the late
# (derated) arrival: {clock {corner {pin ns}}}, and the pins that a clock reaches only as ideal
sta::worst_slack_cmd max
set arrivals [dict create]
set ideal [dict create]
foreach pin [concat [dict keys $register_pins] [dict keys $macro_pins]] {
    set vertex [lindex [$pin vertices] 0]
    set edge [active_edge $vertex]
    set times [dict create]
    foreach side {min max} {
        set paths [$vertex path_iterator $edge $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp {^\S+ (\S+) \S+ (\S+) ([v^]) \(clock (prop|ideal)\)} [$path tag] -> corner clock mark kind]} {
                continue
            }
            if {$kind eq "ideal"} {
                dict set ideal $clock $pin 1
                continue
            }
            set origin [[sta::find_clock $clock] time [expr {$mark eq "^" ? "rise" : "fall"}]]
            dict lappend times [list $clock $corner] [expr {1e9 * ([$path arrival] - $origin)}]
        }
        $paths finish
    }
    dict for {key values} $times {
        set middle [expr {([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2}]
        dict set arrivals {*}$key $pin $middle
    }
}

# mean, least and greatest arrival of a group at one corner, with the pins it misses
proc statistics {clock corner pins} {
    global arrivals
    set values {}
    set missing 0
    foreach pin $pins {
        if {[dict exists $arrivals $clock $corner $pin]} {
            lappend values [dict get $arrivals $clock $corner $pin]
        } else {
            incr missing
        }
    }
    if {![llength $values]} {
        return [list 0 0.0 0.0 0.0 $missing]
    }
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    return [list [llength $values] $mean [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $missing]
}

# the pin of a group furthest from a reference arrival, and the count beyond a limit
proc furthest {clock corner pins reference limit} {
    global arrivals
    set worst -1.0
    set worst_pin {}
    set over 0
    foreach pin $pins {
        if {[dict exists $arrivals $clock $corner $pin]} {
            set off [expr {abs([dict get $arrivals $clock $corner $pin] - $reference)}]
            if {$off > $limit} {
                incr over
            }
            if {$off > $worst} {
                set worst $off
                set worst_pin [get_full_name $pin]
            }
        }
    }
    return [list $worst $worst_pin $over]
}

proc group_line {label clock corner pins} {
    global ideal
    lassign [statistics $clock $corner $pins] count mean least greatest missing
    set ideal_count 0
    foreach pin $pins {
        if {[dict exists $ideal $clock $pin]} {
            incr ideal_count
        }
    }
    set ok [expr {$count > 0 && $missing == 0 && $ideal_count == 0}]
    if {!$count} {
        set detail "no pin found"
    } else {
        set detail [format "%d pins, mean %.3f, min %.3f, max %.3f ns" $count $mean $least $greatest]
    }
    if {$missing || $ideal_count} {
        append detail "; $missing pins not reached, $ideal_count ideal"
    }
    result $ok "$corner $clock $label" $detail
    return $mean
}

# figures at each corner for each clock; the port registers and macros are held to the mean of
# the port registers, and the port registers also to the mean of all registers, from which the
# port budgets count
foreach corner {ss ff} {
    foreach clock $clock_names {
        set period [get_property [get_clocks $clock] period]
        set port_limit [expr {max(0.02 * $period, 0.3)}]
        set macro_limit [expr {max(0.03 * $period, 0.5)}]
        set on_clock {}
        set all_on_clock {}
        set macros_on_clock {}
        if {[dict exists $arrivals $clock $corner]} {
            set reached [dict get $arrivals $clock $corner]
            foreach pin [dict keys $port_pins] {
                if {[dict exists $reached $pin]} {
                    lappend on_clock $pin
                }
            }
            foreach pin [dict keys $register_pins] {
                if {[dict exists $reached $pin]} {
                    lappend all_on_clock $pin
                }
            }
            foreach pin [dict keys $macro_pins] {
                if {[dict exists $reached $pin]} {
                    lappend macros_on_clock $pin
                }
            }
        }

        set port_mean [group_line "port registers" $clock $corner $on_clock]
        if {[llength $macros_on_clock]} {
            group_line macros $clock $corner $macros_on_clock
        }
        set all_mean [group_line "all registers" $clock $corner $all_on_clock]
        if {![llength $on_clock] || ![llength $all_on_clock]} {
            continue
        }

        lassign [furthest $clock $corner $on_clock $port_mean $port_limit] off pin over
        result [expr {$off <= $port_limit}] "$corner $clock port register skew" \
            [format "%.3f ns from the port registers' mean, limit %.3f ns, at %s; %d of %d over" \
            $off $port_limit $pin $over [llength $on_clock]]
        if {[llength $macros_on_clock]} {
            lassign [furthest $clock $corner $macros_on_clock $port_mean $macro_limit] off pin over
            result [expr {$off <= $macro_limit}] "$corner $clock macro skew" \
                [format "%.3f ns from the port registers' mean, limit %.3f ns, at %s; %d of %d over" \
                $off $macro_limit $pin $over [llength $macros_on_clock]]
        }
        lassign [furthest $clock $corner $on_clock $all_mean $port_limit] off pin over
        result [expr {$off <= $port_limit}] "$corner $clock port registers to all registers" \
            [format "%.3f ns from the mean of all registers, limit %.3f ns, at %s; %d of %d over" \
            $off $port_limit $pin $over [llength $on_clock]]
    }
}

if {$failures} {
    puts "CLOCKS FAIL"
    exit 1
}
puts "CLOCKS PASS"
