foreach name {FLOW_BUILD SETUP_DIR SDC VIEWS_DIR VIEWS_SDC CHECK_VIEWS_DIR CHECK_VIEWS_STEP} {
    if {![info exists ::env($name)]} {
        puts "check_views: $name is not set"
        puts "VIEWS FAIL"
        exit 1
    }
}
source [file join [file dirname [info script]] .. flow common.tcl]
set views_dir $::env(VIEWS_DIR)
set check_dir $::env(CHECK_VIEWS_DIR)
set step $::env(CHECK_VIEWS_STEP)
set corners {ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95}

# port groups by budget, as the constraints name them
set port_groups {
    {swath_ready band_ready} "west stream outputs"
    {swath_* band_*} "west stream inputs"
    stitch_ready "east stream input"
    stitch_* "east stream outputs"
    ring_in_* "ring inputs"
    ring_out_* "ring outputs"
    {rst_n ring_rst_n} "resets"
    {scan_in* scan_en test_mode} "test inputs"
    scan_out* "test outputs"
}

proc group_of {port} {
    foreach {patterns group} $::port_groups {
        foreach pattern $patterns {
            if {[string match $pattern $port]} {
                return $group
            }
        }
    }
    return "no group"
}

set started [clock seconds]
proc note {text} {
    puts "check_views: $text at [expr {[clock seconds] - $::started}] s"
}

proc need_file {path} {
    if {![file readable $path]} {
        error "missing $path"
    }
}

proc clock_name {clock} {
    return [sta::get_name $clock]
}

proc clock_ports {} {
    set ports {}
    foreach clock [all_clocks] {
        lappend ports {*}[lmap pin [$clock sources] {get_full_name $pin}]
    }
    return $ports
}

# worst requirement of every input at every clock, and clock-to-output of every output, in
# the terms of write_timing_model, with input delays of 0 and no derate: a setup requirement is
# data arrival less clock latency plus setup time, a hold requirement clock latency less data
# arrival plus hold time
proc port_timing {out} {
    set clocks [lmap clock [all_clocks] {clock_name $clock}]
    set inputs [lmap port [all_inputs] {expr {[get_full_name $port] in [clock_ports] ? [continue] : $port}}]
    set outputs [all_outputs]

    # output loads of the interface: 50 fF on the east edge, 20 fF elsewhere
    foreach port $outputs {
        set_load [expr {[string match stitch_* [get_full_name $port]] ? 0.050 : 0.020}] $port
    }

    # the clocks are unrelated, and paths between them give none of the port figures
    set_clock_groups -asynchronous {*}[concat {*}[lmap clock $clocks {list -group [get_clocks $clock]}]]
    foreach clock $clocks {
        set_input_delay 0 -clock [get_clocks $clock] $inputs
        set_output_delay 0 -clock [get_clocks $clock] $outputs
        foreach port $inputs {
            foreach side {max min} kind {setup hold} {
                set worst {}
                foreach end [find_timing_paths -from $port -path_delay $side -group_path_count 1000000 -endpoint_path_count 1] {
                    if {[$end is_output_delay] || [$end target_clk] eq "NULL" || [clock_name [$end target_clk]] ne $clock} {
                        continue
                    }
                    set arrival [$end data_arrival_time]
                    set latency [$end target_clk_delay]
                    set margin [$end margin]
                    set value [expr {$side eq "max" ? $arrival - $latency + $margin : $latency - $arrival + $margin}]
                    if {$worst eq "" || $value > $worst} {
                        set worst $value
                    }
                }
                if {$worst ne ""} {
                    puts $out [format "%s\t%s\t%s\t%.6f" $kind [get_full_name $port] $clock [expr {$worst * 1e9}]]
                }
            }
        }
        foreach port $outputs {
            foreach side {max min} kind {output_max output_min} {
                set ends [find_timing_paths -from [get_clocks $clock] -to $port -path_delay $side -group_path_count 1 -endpoint_path_count 1]
                if {[llength $ends]} {
                    puts $out [format "%s\t%s\t%s\t%.6f" $kind [get_full_name $port] $clock [expr {[[lindex $ends 0] data_arrival_time] * 1e9}]]
                }
            }
        }
        unset_input_delay -clock [get_clocks $clock] $inputs
        unset_output_delay -clock [get_clocks $clock] $outputs
    }
}

# flat block: the netlist and the SPEF of the views at one corner, under the views SDC
proc flat_step {corner} {
    global views_dir check_dir setup_dir cell_lib_dir
    set netlist $views_dir/dunkeld_sse.v
    set spef $views_dir/dunkeld_sse.$corner.spef
    foreach file [list $netlist $spef $::env(VIEWS_SDC)] {
        need_file $file
    }
    set out [open $check_dir/flat.$corner.tsv w]

    read_physical_views
    read_liberty $cell_lib_dir/sky130_fd_sc_hd__$corner.lib
    foreach lib [lsort [glob $setup_dir/sram/*.lib]] {
        read_liberty $lib
    }
    read_verilog $netlist
    link_design dunkeld_sse
    read_spef $spef
    note "$netlist and $spef read"

    # every net of the netlist that joins two pins or more has a D_NET in the SPEF; names are
    # compared without their escapes
    set spef_nets {}
    set names {}
    set channel [open $spef r]
    while {[gets $channel line] >= 0} {
        if {[regexp {^\*(\d+) (\S+)$} $line -> index name]} {
            dict set names $index [string map {\\ {}} $name]
        } elseif {[regexp {^\*D_NET \*(\d+) } $line -> index]} {
            dict set spef_nets [dict get $names $index] 1
        }
    }
    close $channel
    set missing {}
    set count 0
    set single 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
            incr single
            continue
        }
        incr count
        if {![dict exists $spef_nets [string map {\\ {}} [$net getName]]]} {
            lappend missing [$net getName]
        }
    }
    puts $out [format "nets\t%d\t%d\t%d\t%s" $count [llength $missing] $single [lrange $missing 0 4]]

    # and as the timer sees them: no driver of a net without parasitics; an output that drives
    # no net (unused macro outputs, dummy clock loads) has nothing to annotate
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set report [sta::redirect_string_end]
    set kind ""
    set connected {}
    set unconnected {}
    foreach line [split [string trim $report] "\n"] {
        set line [string trim $line]
        if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> drivers kind]} {
            set kind [string map {" " _} $kind]
            dict set connected $kind 0
            dict set unconnected $kind 0
        } elseif {$kind ne "" && [llength [set pin [get_pins -quiet $line]]] == 1} {
            set net [$pin net]
            if {$net ne "NULL" && [llength [get_pins -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
                dict incr connected $kind
            } else {
                dict incr unconnected $kind
            }
        } else {
            puts $out [format "report\t%s" $line]
        }
    }
    foreach kind [dict keys $connected] {
        puts $out [format "drivers\t%s\t%d\t%d" $kind [dict get $connected $kind] [dict get $unconnected $kind]]
    }
    set ports [lmap port [concat [all_inputs] [all_outputs]] {get_full_name $port}]
    puts $out "ports\t[lsort $ports]"

    # write_timing_model sets the port delays and derates of the SDC aside, so they are skipped
    # here as the SDC is read
    rename ::set_input_delay ::check_views_set_input_delay
    rename ::set_output_delay ::check_views_set_output_delay
    rename ::set_timing_derate ::check_views_set_timing_derate
    proc ::set_input_delay {args} {}
    proc ::set_output_delay {args} {}
    proc ::set_timing_derate {args} {}
    set ::clock_tree_built 1
    try {
        read_sdc $::env(VIEWS_SDC)
    } finally {
        foreach command {set_input_delay set_output_delay set_timing_derate} {
            rename ::$command {}
            rename ::check_views_$command ::$command
        }
    }
    note "annotation counted, $::env(VIEWS_SDC) read"

    port_timing $out
    note "port timing written"
    puts $out "end"
    close $out
}

# the Liberty model of the corner on the abstract, in a wrapper that only connects its ports
proc wrapper_step {corner} {
    global views_dir check_dir platform_dir
    set model $views_dir/dunkeld_sse.$corner.lib
    set lef $views_dir/dunkeld_sse.lef
    foreach file [list $model $lef] {
        need_file $file
    }
    set out [open $check_dir/wrapper.$corner.tsv w]

    read_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
    read_lef $lef
    read_liberty $model
    set master [[ord::get_db] findMaster dunkeld_sse]
    if {$master eq "NULL"} {
        error "no dunkeld_sse in $lef"
    }

    # abstract: outline, pins on its edges, supplies on met5, signal layers blocked
    set units [[ord::get_db_tech] getDbUnitsPerMicron]
    set width [$master getWidth]
    set height [$master getHeight]
    puts $out [format "outline\t%.3f\t%.3f" [expr {double($width) / $units}] [expr {double($height) / $units}]]
    set windows {}
    set buses {}
    foreach mterm [$master getMTerms] {
        set name [$mterm getName]
        set layers {}
        set on_edge 1
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                lappend layers [[$box getTechLayer] getName]
                if {[$box xMin] > 0 && [$box yMin] > 0 && [$box xMax] < $width && [$box yMax] < $height} {
                    set on_edge 0
                }
                lappend windows [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        set layers [lsort -unique $layers]
        if {[$mterm getSigType] in {POWER GROUND}} {
            puts $out [format "supply\t%s\t%s\t%d" $name $layers [llength [$mterm getMPins]]]
            continue
        }
        puts $out [format "pin\t%s\t%s\t%s\t%d" $name [string tolower [$mterm getIoType]] $layers $on_edge]
        regexp {^([^\[]+)(?:\[(\d+)\])?$} $name -> base index
        dict lappend buses $base [list [string tolower [$mterm getIoType]] $index]
    }

    # sample points of the outline that lie in no obstruction of a signal layer, away from pins
    set step [expr {10 * $units}]
    set margin [expr {2 * $units}]
    foreach layer_name {met1 met2 met3 met4} {
        set rects {}
        foreach box [$master getObstructions] {
            if {[[$box getTechLayer] getName] eq $layer_name} {
                lappend rects [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        set open 0
        for {set x [expr {$step / 2}]} {$x < $width} {incr x $step} {
            for {set y [expr {$step / 2}]} {$y < $height} {incr y $step} {
                set covered 0
                foreach rect $rects {
                    lassign $rect x0 y0 x1 y1
                    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
                        set covered 1
                        break
                    }
                }
                if {!$covered} {
                    foreach window $windows {
                        lassign $window layer x0 y0 x1 y1
                        if {$layer eq $layer_name && $x >= $x0 - $margin && $x <= $x1 + $margin && $y >= $y0 - $margin && $y <= $y1 + $margin} {
                            set covered 1
                        }
                    }
                }
                if {!$covered} {
                    incr open
                }
            }
        }
        puts $out [format "open\t%s\t%d" $layer_name $open]
    }

    # wrapper netlist from the abstract's pins
    set wrapper $check_dir/wrapper.$corner.v
    set channel [open $wrapper w]
    set declarations {}
    set connections {}
    dict for {base bits} $buses {
        set direction [lindex $bits 0 0]
        set indices [lmap bit $bits {lindex $bit 1}]
        if {[lindex $indices 0] eq ""} {
            lappend declarations "    $direction $base;"
        } else {
            lappend declarations "    $direction \[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] $base;"
        }
        lappend connections ".$base\($base\)"
    }
    puts $channel "module views_wrapper ([join [dict keys $buses] {, }]);"
    puts $channel [join $declarations "\n"]
    puts $channel "    dunkeld_sse u_block ([join $connections {, }]);"
    puts $channel "endmodule"
    close $channel
    read_verilog $wrapper
    link_design views_wrapper

    # the clocks of the views SDC, propagated as at the top
    create_clock -name clk -period 13.333 [get_ports clk]
    create_clock -name ring_clk -period 40.0 [get_ports ring_clk]
    set_propagated_clock [all_clocks]
    port_timing $out
    note "$model timed in the wrapper"
    puts $out "end"
    close $out
}

set passes 0
set failures 0
proc verdict {ok text} {
    if {$ok} {
        incr ::passes
        puts "PASS $text"
    } else {
        incr ::failures
        puts "FAIL $text"
    }
}

# comparison and verdict from the files of both steps at every corner
proc report_step {} {
    global check_dir corners views_dir passes failures

    # every view present and not empty
    set views [list dunkeld_sse.gds dunkeld_sse.lef dunkeld_sse.v dunkeld_sse.pg.v dunkeld_sse.func.sdc dunkeld_sse.shift.sdc]
    foreach corner $corners {
        lappend views dunkeld_sse.$corner.spef dunkeld_sse.$corner.lib
    }
    set absent [lmap view $views {expr {[file isfile $views_dir/$view] && [file size $views_dir/$view] > 0 ? [continue] : $view}}]
    verdict [expr {![llength $absent]}] "files: [expr {[llength $views] - [llength $absent]}] of [llength $views] views in $views_dir[expr {[llength $absent] ? ", missing [join $absent {, }]" : ""}]"

    # every session's log holds only the tool's banner and notes and this script's lines
    foreach corner $corners {
        foreach kind {flat wrapper} {
            set log $check_dir/$kind.$corner.log
            if {![file readable $log]} {
                verdict 0 "$kind $corner: no log $log"
                continue
            }
            set unexpected {}
            foreach line [read_file_lines $log] {
                if {$line eq "" || [regexp {^(OpenROAD |Features included|This program is licensed|Components of this program|\[INFO |check_views:)} $line]} {
                    continue
                }
                lappend unexpected $line
            }
            verdict [expr {![llength $unexpected]}] "$kind $corner log: [llength $unexpected] unexpected lines[expr {[llength $unexpected] ? ", first: [lindex $unexpected 0]" : ""}]"
        }
    }

    foreach corner $corners {
        set tables {}
        foreach kind {flat wrapper} {
            set file $check_dir/$kind.$corner.tsv
            if {![file readable $file]} {
                verdict 0 "$kind $corner: no result file $file"
                continue
            }
            set lines [read_file_lines $file]
            if {[lindex $lines end] ne "end"} {
                verdict 0 "$kind $corner: result file $file ends early"
            }
            foreach line [lrange $lines 0 end-1] {
                set fields [split $line "\t"]
                set tag [lindex $fields 0]
                set parsed 0
                switch -- $tag {
                    setup - hold - output_max - output_min {
                        lassign $fields tag port clock value
                        if {[llength $fields] == 4 && [string is double -strict $value]} {
                            dict set tables $kind $tag $port,$clock $value
                            set parsed 1
                        }
                    }
                    nets - drivers - ports - outline - pin - supply - open - report {
                        set entries [expr {[dict exists $tables $kind $tag] ? [dict get $tables $kind $tag] : {}}]
                        dict set tables $kind $tag [linsert $entries end [lrange $fields 1 end]]
                        set parsed 1
                    }
                }
                if {!$parsed} {
                    verdict 0 "$kind $corner: unparsed line in $file: $line"
                }
            }
        }
        if {![dict exists $tables flat] || ![dict exists $tables wrapper]} {
            continue
        }
        set flat [dict get $tables flat]
        set wrapper [dict get $tables wrapper]

        # netlist and parasitics
        if {[dict exists $flat nets]} {
            lassign [lindex [dict get $flat nets] 0] count missing single examples
            verdict [expr {$count > 0 && $missing == 0}] "spef $corner: $count nets of the netlist with two pins or more, $missing without a D_NET[expr {$missing ? " ($examples)" : ""}]; $single nets of one pin"
        } else {
            verdict 0 "spef $corner: no net count"
        }
        set drivers {}
        if {[dict exists $flat drivers]} {
            foreach entry [dict get $flat drivers] {
                dict set drivers [lindex $entry 0] [lrange $entry 1 2]
            }
        }
        foreach kind {unannotated partially_unannotated} {
            if {[dict exists $drivers $kind]} {
                lassign [dict get $drivers $kind] connected unconnected
                verdict [expr {$connected == 0}] "spef $corner: $connected [string map {_ " "} $kind] drivers of a net; $unconnected driving no net"
            } else {
                verdict 0 "spef $corner: the timer reported no count of [string map {_ " "} $kind] drivers"
            }
        }
        if {[dict exists $flat report]} {
            verdict 0 "spef $corner: annotation report line not understood: [lindex [dict get $flat report] 0]"
        }

        # abstract against the netlist, once
        if {![info exists abstract_checked]} {
            set abstract_checked 1
            set netlist_ports [expr {[dict exists $flat ports] ? [lindex [dict get $flat ports] 0 0] : {}}]
            set pins {}
            set off_edge {}
            foreach entry [expr {[dict exists $wrapper pin] ? [dict get $wrapper pin] : {}}] {
                lassign $entry name direction layers on_edge
                lappend pins $name
                if {!$on_edge || [llength $layers] != 1 || $layers ni {met2 met3}} {
                    lappend off_edge $name
                }
            }
            verdict [expr {[llength $pins] && [lsort $pins] eq [lsort $netlist_ports]}] \
                "lef: [llength $pins] signal pins, [llength $netlist_ports] netlist ports, the same names"
            verdict [expr {[llength $pins] && ![llength $off_edge]}] \
                "lef: every signal pin on the outline's edge on one of met2 and met3[expr {[llength $off_edge] ? ", not [lrange $off_edge 0 4]" : ""}]"
            set supplies [expr {[dict exists $wrapper supply] ? [dict get $wrapper supply] : {}}]
            set supply_names [lsort [lmap entry $supplies {lindex $entry 0}]]
            set supply_layers [lsort -unique [lmap entry $supplies {lindex $entry 1}]]
            verdict [expr {$supply_names eq {VGND VPWR} && $supply_layers eq {met5}}] \
                "lef: supplies $supply_names on $supply_layers"
            foreach entry [expr {[dict exists $wrapper open] ? [dict get $wrapper open] : {}}] {
                lassign $entry layer open
                verdict [expr {$open == 0}] "lef: $layer obstructed over the outline but for the pins ($open open points on a 10 um grid)"
            }
            if {![dict exists $wrapper open]} {
                verdict 0 "lef: no obstruction figures"
            }
        }

        # model against flat timing, by port group
        foreach kind {setup hold output_max output_min} {
            set flat_values [expr {[dict exists $flat $kind] ? [dict get $flat $kind] : {}}]
            set model_values [expr {[dict exists $wrapper $kind] ? [dict get $wrapper $kind] : {}}]
            set keys [lsort -unique [concat [dict keys $flat_values] [dict keys $model_values]]]
            if {![llength $keys]} {
                verdict 0 "$corner $kind: no figures"
                continue
            }
            set groups {}
            foreach key $keys {
                lassign [split $key ,] port clock
                dict lappend groups "[group_of $port] at $clock" $key
            }
            dict for {group group_keys} $groups {
                set worst {}
                set bad {}
                foreach key $group_keys {
                    if {![dict exists $flat_values $key] || ![dict exists $model_values $key]} {
                        lappend bad "[lindex [split $key ,] 0] [expr {[dict exists $flat_values $key] ? "not in the model" : "not in the flat timing"}]"
                        continue
                    }
                    set reference [dict get $flat_values $key]
                    set value [dict get $model_values $key]
                    set difference [expr {abs($value - $reference)}]
                    set allowed [expr {max(0.020, 0.02 * abs($reference))}]
                    if {$difference > $allowed} {
                        lappend bad [format "%s %.3f against %.3f" [lindex [split $key ,] 0] $value $reference]
                    }
                    if {$worst eq "" || $difference - $allowed > [lindex $worst 0]} {
                        set worst [list [expr {$difference - $allowed}] [lindex [split $key ,] 0] $value $reference]
                    }
                }
                if {[llength $bad]} {
                    verdict 0 "$corner $kind $group: [llength $bad] of [llength $group_keys] ports off, [join [lrange $bad 0 2] {; }]"
                } else {
                    lassign $worst - port value reference
                    verdict 1 [format "%s %s %s: %d ports within 20 ps or 2%%, closest to the limit %s, model %.3f ns, flat %.3f ns" \
                        $corner $kind $group [llength $group_keys] $port $value $reference]
                }
            }
        }
    }

    puts "check_views: $passes passed, $failures failed"
    if {$failures || !$passes} {
        puts "VIEWS FAIL"
        exit 1
    }
    puts "VIEWS PASS"
}

# clk and ring_clk are unrelated and their crossings are bounded by set_max_delay, which needs
# no common period, so the timer's note that they have none is dropped
suppress_message STA 1010

if {[catch {
    switch $step {
        flat {flat_step $::env(CHECK_VIEWS_CORNER)}
        wrapper {wrapper_step $::env(CHECK_VIEWS_CORNER)}
        report {report_step}
        default {error "unknown step $step"}
    }
} message]} {
    puts "check_views: $message"
    puts "VIEWS FAIL"
    exit 1
}
