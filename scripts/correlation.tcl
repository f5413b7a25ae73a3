foreach {name value} {FLOW_BUILD build/flow SETUP_DIR build/setup SDC constraints/dunkeld_sse.sdc} {
    if {![info exists ::env($name)]} {
        set ::env($name) $value
    }
}
source [file join [file dirname [info script]] .. flow common.tcl]

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set step [setting CORRELATION_STEP ""]
set out_dir [setting CORRELATION_DIR build/correlation]
set mode_sdc [setting CORRELATION_SDC constraints/func.sdc]
set layer_rc_file [setting CORRELATION_LAYER_RC $setup_dir/layer_rc.tcl]
set margins_file [setting CORRELATION_MARGINS $setup_dir/margins.tcl]
set final_database [setting CORRELATION_FINAL $flow_build/route/final.odb]
set signoff_timing [setting CORRELATION_SIGNOFF_TIMING build/signoff/dunkeld_sse/timing/func/ss_100C_1v60/sta.tsv]
set kit $::env(PDK_ROOT)/sky130A
set rules_file $kit/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
set endpoint_count 100
set stage_databases {floorplan 2_1_floorplan place 4_2_detail_place cts 5_cts grt 6_grt route 7_drt eco 7_eco_picked}

# stages without a setup margin: the floorplan times nothing, and the detailed route repairs
# nothing (the ECO repairs its result); their losses are reported and not judged
set unmargined {floorplan route}

# a layer with less of the routed length than this is reported but not judged
set judged_share 0.05
set rc_tolerance 0.05

proc give_up {reason} {
    puts "FAIL correlation $::step: $reason"
    exit 1
}

proc write_result {name text} {
    set path $::out_dir/$name
    set channel [open $path.part w]
    puts -nonewline $channel $text
    close $channel
    file rename -force $path.part $path
}

proc read_text {path} {
    set channel [open $path r]
    set text [read $channel]
    close $channel
    return $text
}

proc need_file {path} {
    if {![file readable $path]} {
        give_up "cannot read $path"
    }
}

proc is_number {value} {
    return [string is double -strict $value]
}

# worst setup slack at one endpoint, by its exact name
proc endpoint_slack {name corner} {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
        return missing
    }
    set ends [find_timing_paths -to $pin -path_delay max {*}$corner -group_path_count 1 -endpoint_path_count 1]
    if {![llength $ends]} {
        return unconstrained
    }
    return [get_property [lindex $ends 0] slack]
}

# routed length per layer (um) and via resistance (ohm) of one net, from its wire
set decoder [odb::dbWireDecoder]
proc wire_figures {wire} {
    global decoder
    $decoder begin $wire
    set lengths [dict create]
    set via_ohms 0.0
    set previous {}
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
            set previous {}
        } elseif {$opcode == $odb::dbWireDecoder_JUNCTION} {
            set previous [$wire getCoord [$decoder getJunctionValue]]
        } elseif {$opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
            set point [lrange [expr {$opcode == $odb::dbWireDecoder_POINT ? [$decoder getPoint] : [$decoder getPoint_ext]}] 0 1]
            if {[llength $previous]} {
                set step [expr {abs([lindex $point 0] - [lindex $previous 0]) + abs([lindex $point 1] - [lindex $previous 1])}]
                dict incr lengths [[$decoder getLayer] getName] $step
            }
            set previous $point
        } elseif {$opcode in [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} {
            set via [expr {$opcode == $odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
            set cuts 0
            foreach box [$via getBoxes] {
                set layer [$box getTechLayer]
                if {$layer ne "NULL" && [$layer getType] eq "CUT"} {
                    set cut_ohms [$layer getResistance]
                    incr cuts
                }
            }
            if {$cuts} {
                set via_ohms [expr {$via_ohms + $cut_ohms / $cuts}]
            }
        }
    }
    set microns [dict map {layer dbu} $lengths {microns $dbu}]
    return [list $microns $via_ohms]
}

# least squares fit of y = sum of x_j b_j through the normal equations
proc least_squares {rows columns} {
    set size [llength $columns]
    for {set i 0} {$i < $size} {incr i} {
        for {set j 0} {$j <= $size} {incr j} {
            set normal($i,$j) 0.0
        }
    }
    foreach row $rows {
        lassign $row x y
        for {set i 0} {$i < $size} {incr i} {
            set xi [lindex $x $i]
            if {$xi == 0} {
                continue
            }
            for {set j 0} {$j < $size} {incr j} {
                set normal($i,$j) [expr {$normal($i,$j) + $xi * [lindex $x $j]}]
            }
            set normal($i,$size) [expr {$normal($i,$size) + $xi * $y}]
        }
    }
    for {set k 0} {$k < $size} {incr k} {
        set pivot $k
        for {set i [expr {$k + 1}]} {$i < $size} {incr i} {
            if {abs($normal($i,$k)) > abs($normal($pivot,$k))} {
                set pivot $i
            }
        }
        if {$normal($pivot,$k) == 0} {
            error "no solution: the layers' lengths are not independent"
        }
        for {set j 0} {$j <= $size} {incr j} {
            set swap $normal($k,$j)
            set normal($k,$j) $normal($pivot,$j)
            set normal($pivot,$j) $swap
        }
        for {set i [expr {$k + 1}]} {$i < $size} {incr i} {
            set factor [expr {$normal($i,$k) / $normal($k,$k)}]
            for {set j $k} {$j <= $size} {incr j} {
                set normal($i,$j) [expr {$normal($i,$j) - $factor * $normal($k,$j)}]
            }
        }
    }
    set solution {}
    for {set i [expr {$size - 1}]} {$i >= 0} {incr i -1} {
        set sum $normal($i,$size)
        for {set j [expr {$i + 1}]} {$j < $size} {incr j} {
            set sum [expr {$sum - $normal($i,$j) * [dict get $solution [lindex $columns $j]]}]
        }
        dict set solution [lindex $columns $i] [expr {$sum / $normal($i,$i)}]
    }
    return $solution
}

# r.m.s. residual of a fit over the r.m.s. of the measured values
proc residual {rows columns solution} {
    set squares 0.0
    set total 0.0
    foreach row $rows {
        lassign $row x y
        set estimate 0.0
        foreach column $columns value $x {
            set estimate [expr {$estimate + $value * [dict get $solution $column]}]
        }
        set squares [expr {$squares + ($y - $estimate) ** 2}]
        set total [expr {$total + $y * $y}]
    }
    return [expr {$total > 0 ? sqrt($squares / $total) : 0.0}]
}

# set_layer_rc values of a set-up file, in its units (kohm/um, pF/um)
proc read_layer_rc {path} {
    namespace eval ::layer_rc {
        variable values [dict create]
        proc set_layer_rc {args} {
            variable values
            if {[dict exists $args -layer]} {
                foreach option {-resistance -capacitance} {
                    if {[dict exists $args $option]} {
                        dict set values [dict get $args -layer] $option [dict get $args $option]
                    }
                }
            }
        }
        proc set_wire_rc {args} {}
    }
    namespace eval ::layer_rc [list source $path]
    return $::layer_rc::values
}

# unit r and c of the final block, from its own extraction with the sign-off rules
proc extraction_step {} {
    global rules_file out_dir final_database
    file delete -force $out_dir/nets.tsv
    set database $final_database
    foreach file [list $database $rules_file] {
        need_file $file
    }

    read_db $database
    set block [ord::get_db_block]

    # the kit's via resistances, ohms a cut; the technology LEF gives none, and the saved
    # database holds whatever the flow's set_layer_rc left there
    foreach {cut ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
        [[ord::get_db_tech] findLayer $cut] setResistance $ohms
    }

    define_process_corner -ext_model_index 0 ss
    extract_parasitics -ext_model_file $rules_file

    # per-net routed length by layer against extracted capacitance and resistance
    set text ""
    set count 0
    foreach net [$block getNets] {
        if {[$net getSigType] ni {SIGNAL CLOCK} || [$net isSpecial] || [$net getWire] eq "NULL"} {
            continue
        }
        lassign [wire_figures [$net getWire]] lengths via_ohms
        if {![dict size $lengths]} {
            continue
        }
        set capacitance [expr {[$net getTotalCapacitance] + [$net getTotalCouplingCap]}]
        append text [format "%s\t%.5f\t%.3f\t%.3f\t%s\n" [$net getName] $capacitance [$net getTotalResistance] $via_ohms $lengths]
        incr count
    }
    if {!$count} {
        give_up "no routed signal net in $database"
    }
    write_result nets.tsv $text
    puts "correlation: $count routed nets of [file tail $database] extracted with [file tail $rules_file]"
}

# the reference: sign-off's own slack at every setup endpoint of the final database, mode func
# at ss, from the rows of its timing session (slack, side, check role, at a port, ns, endpoint,
# startpoint); output checks count, recovery and gating checks are left out
proc signoff_step {} {
    global out_dir signoff_timing final_database endpoint_count
    file delete -force $out_dir/signoff.tsv
    foreach file [list $signoff_timing $final_database] {
        need_file $file
    }
    if {[file mtime $signoff_timing] < [file mtime $final_database]} {
        give_up "$signoff_timing is older than $final_database, so not sign-off's timing of it"
    }
    set worst [dict create]
    set ended 0
    foreach line [split [read_text $signoff_timing] "\n"] {
        set fields [split $line "\t"]
        if {[lindex $fields 0] eq "end"} {
            set ended 1
        }
        if {[lindex $fields 0] ne "slack" || [lindex $fields 1] ne "max" || [lindex $fields 2] ni {setup {output setup}}} {
            continue
        }
        lassign [lrange $fields 4 5] slack name
        if {![is_number $slack] || $name eq ""} {
            give_up "unreadable slack row in $signoff_timing: $line"
        }
        if {![dict exists $worst $name] || $slack < [dict get $worst $name]} {
            dict set worst $name $slack
        }
    }
    if {!$ended} {
        give_up "$signoff_timing is cut off (no end row)"
    }
    set ranked [lrange [lsort -real -index 1 [lmap {name slack} $worst {list $name $slack}]] 0 [expr {$endpoint_count - 1}]]
    if {[llength $ranked] < $endpoint_count} {
        give_up "[llength $ranked] setup endpoints in $signoff_timing, $endpoint_count wanted"
    }
    set text ""
    foreach entry $ranked {
        append text "[lindex $entry 0]\t[lindex $entry 1]\n"
    }
    write_result signoff.tsv $text
    puts [format "correlation: sign-off worst setup slack %.3f ns over %d endpoints of %d, from %s" \
        [lindex $ranked 0 1] [llength $ranked] [dict size $worst] $signoff_timing]
}

# fit of unit c and r per layer to the extraction, against the set-up
proc rc_check {} {
    global out_dir layer_rc_file judged_share rc_tolerance
    if {![file readable $out_dir/nets.tsv]} {
        return [list "" "FAIL rc: no extraction result ($out_dir/nets.tsv)\n"]
    }
    set records {}
    set unparsed 0
    set layers {}
    foreach line [split [string trim [read_text $out_dir/nets.tsv]] "\n"] {
        lassign [split $line "\t"] name capacitance resistance via_ohms lengths
        if {![is_number $capacitance] || ![is_number $resistance] || ![is_number $via_ohms] \
                || [catch {dict size $lengths}] || [llength [lmap value [dict values $lengths] {expr {[is_number $value] ? [continue] : $value}}]]} {
            incr unparsed
            continue
        }
        lappend records [list $lengths $capacitance $resistance $via_ohms]
        foreach layer [dict keys $lengths] {
            if {$layer ni $layers} {
                lappend layers $layer
            }
        }
    }
    if {$unparsed || ![llength $records]} {
        return [list "" "FAIL rc: $unparsed unparsed lines and [llength $records] nets in $out_dir/nets.tsv\n"]
    }

    set routing_layers [lsort -dictionary $layers]
    set total_length 0.0
    foreach layer $routing_layers {
        set layer_length($layer) 0.0
    }
    set via_total 0.0
    set resistance_total 0.0
    set capacitance_rows {}
    set resistance_rows {}
    foreach record $records {
        lassign $record lengths capacitance resistance via_ohms
        set x {}
        foreach layer $routing_layers {
            set value [expr {[dict exists $lengths $layer] ? [dict get $lengths $layer] : 0.0}]
            lappend x $value
            set layer_length($layer) [expr {$layer_length($layer) + $value}]
            set total_length [expr {$total_length + $value}]
        }
        lappend capacitance_rows [list $x $capacitance]
        lappend resistance_rows [list $x [expr {$resistance - $via_ohms}]]
        set via_total [expr {$via_total + $via_ohms}]
        set resistance_total [expr {$resistance_total + $resistance}]
    }
    if {[catch {
        set capacitance_fit [least_squares $capacitance_rows $routing_layers]
        set resistance_fit [least_squares $resistance_rows $routing_layers]
    } message]} {
        return [list "" "FAIL rc: $message\n"]
    }

    # the set-up is in kohm/um and pF/um, the extraction in ohm and fF
    if {[catch {read_layer_rc $layer_rc_file} setup_rc]} {
        return [list "" "FAIL rc: cannot read $layer_rc_file: $setup_rc\n"]
    }
    set text [format "rc: %d nets, %.0f um routed; capacitance is ground plus coupling, without pin capacitance\n" \
        [llength $records] $total_length]
    append text [format "rc: vias are %.1f%% of the extracted resistance and are taken off before the fit\n" \
        [expr {$resistance_total > 0 ? 100.0 * $via_total / $resistance_total : 0.0}]]
    append text [format "rc: fit residual, r.m.s. over r.m.s. value: capacitance %.3f, resistance %.3f\n" \
        [residual $capacitance_rows $routing_layers $capacitance_fit] [residual $resistance_rows $routing_layers $resistance_fit]]
    append text "rc: c in pF/um, r in kohm/um; off is the set-up over the fit, less one\n"
    set columns "%-6s %6s %11s %11s %7s %11s %11s %7s  %s\n"
    append text [format $columns layer share c_fit c_setup c_off r_fit r_setup r_off judged]
    set verdicts ""
    foreach layer [lsort -dictionary -unique [concat $routing_layers {met1 met2 met3 met4 met5}]] {
        set share [expr {[info exists layer_length($layer)] ? $layer_length($layer) / $total_length : 0.0}]
        set judged [expr {$share >= $judged_share && [regexp {^met[1-5]$} $layer]}]
        set cells [list $layer [format %.3f $share]]
        set notes {}
        foreach fit [list $capacitance_fit $resistance_fit] option {-capacitance -resistance} {
            set fitted [expr {[dict exists $fit $layer] ? [dict get $fit $layer] * 1e-3 : "-"}]
            set wanted [expr {[dict exists $setup_rc $layer $option] ? [dict get $setup_rc $layer $option] : "-"}]
            set off -
            if {[is_number $fitted] && [is_number $wanted] && $fitted != 0} {
                set off [format %+.1f%% [expr {100.0 * ($wanted / $fitted - 1.0)}]]
                if {$judged && abs($wanted / $fitted - 1.0) > $rc_tolerance} {
                    lappend notes "[string range $option 1 end] $off"
                }
            } elseif {$judged} {
                lappend notes "no [string range $option 1 end] value to compare"
            }
            foreach value [list $fitted $wanted] {
                if {[is_number $value]} {
                    set value [format %.4e $value]
                }
                lappend cells $value
            }
            lappend cells $off
        }
        if {$judged} {
            lappend cells yes
            if {[llength $notes]} {
                append verdicts "FAIL rc $layer: the set-up is more than 5% off the extraction ([join $notes {, }])\n"
            } else {
                append verdicts "PASS rc $layer: the set-up is within 5% of the extraction\n"
            }
        } elseif {$share > 0} {
            lappend cells [format "no, %.1f%% of the length" [expr {100.0 * $share}]]
        } else {
            lappend cells "no, no signal wire"
        }
        append text [format $columns {*}$cells]
    }
    if {![regexp -line {^PASS} $verdicts] && ![regexp -line {^FAIL} $verdicts]} {
        append verdicts "FAIL rc: no layer could be judged\n"
    }
    return [list $text $verdicts]
}

# one stage database with the parasitics and clocks that the flow times it with
proc stage_step {stage} {
    global stage_databases flow_build out_dir mode_sdc setup_dir rules_file final_database
    file delete -force $out_dir/$stage.tsv
    set database $flow_build/[dict get $stage_databases $stage].odb
    foreach file [list $database $final_database $mode_sdc $setup_dir/layer_rc.tcl $out_dir/signoff.tsv] {
        need_file $file
    }
    if {[file mtime $database] > [file mtime $final_database]} {
        give_up "$database is newer than the final database, so not of the same run"
    }
    read_timing_views
    read_db $database
    source $setup_dir/layer_rc.tcl
    set_layers

    # the flow's estimates: none before placement, from placement up to the clock tree, from
    # the global route, and from the slow-corner rules on the routed wires of the detailed
    # route and of the ECO round that goes on to fill
    switch $stage {
        floorplan {
            set estimate {}
            set how "cells unplaced, pin loads only"
        }
        place -
        cts {
            set estimate {estimate_parasitics -placement}
            set how "estimate_parasitics -placement"
        }
        grt {
            if {![grt::have_routes]} {
                give_up "$database holds no global route"
            }
            set estimate {estimate_parasitics -global_routing}
            set how "estimate_parasitics -global_routing"
        }
        route -
        eco {
            define_process_corner -ext_model_index 0 ss
            extract_parasitics -ext_model_file $rules_file
            write_spef $out_dir/${stage}_stage.spef
            set estimate [list read_spef $out_dir/${stage}_stage.spef]
            set how "extract_parasitics, via resistance as saved"
        }
    }
    {*}$estimate
    if {$stage in {cts grt route eco}} {
        set ::clock_tree_built 1
    }
    read_sdc $mode_sdc
    set clocks ideal
    if {$stage in {cts grt route eco}} {
        set_propagated_clock [all_clocks]
        set clocks propagated
    }
    {*}$estimate

    set text ""
    set lines [split [string trim [read_text $out_dir/signoff.tsv]] "\n"]
    foreach line $lines {
        set name [lindex [split $line "\t"] 0]
        append text "$name\t[endpoint_slack $name {-corner ss}]\n"
    }
    write_result $stage.tsv $text
    puts "correlation: $stage from [file tail $database], $how, clocks $clocks, [llength $lines] endpoints timed"
}

proc percentile {values fraction} {
    set sorted [lsort -real $values]
    set index [expr {max(0, int(ceil($fraction * [llength $sorted])) - 1)}]
    return [lindex $sorted $index]
}

# both checks, from the files of the steps before
proc report_step {} {
    global out_dir margins_file stage_databases endpoint_count layer_rc_file unmargined signoff_timing final_database
    file delete -force $out_dir/report.txt
    lassign [rc_check] text verdicts

    set reference [dict create]
    set unparsed 0
    if {[file readable $out_dir/signoff.tsv]} {
        foreach line [split [string trim [read_text $out_dir/signoff.tsv]] "\n"] {
            lassign [split $line "\t"] name slack
            if {[is_number $slack]} {
                dict set reference $name $slack
            } else {
                incr unparsed
            }
        }
    }
    if {$unparsed || [dict size $reference] < $endpoint_count} {
        append verdicts "FAIL margins: [dict size $reference] sign-off endpoints read ($unparsed unparsed), $endpoint_count wanted\n"
    }

    set margin_error ""
    if {[catch {namespace eval ::margins [list source $margins_file]} message]} {
        set margin_error ": $message"
    }
    set worst -
    if {[dict size $reference]} {
        set worst [format %.3f [lindex [dict values $reference] 0]]
    }
    append text [format "\nsetup slack loss to sign-off (stage slack less sign-off's slack on the final database, ns), mode func, ss corner, %d worst endpoints, worst sign-off slack %s ns\n" \
        [dict size $reference] $worst]
    set columns "%-10s %7s %8s %8s %8s %8s %8s %13s\n"
    append text [format $columns stage margin largest mean p90 matched missing unconstrained]
    foreach {stage database} $stage_databases {
        set margin [expr {$stage in $unmargined ? "none" : "-"}]
        if {[info exists ::margins::setup_margin($stage)] && [is_number $::margins::setup_margin($stage)]} {
            set margin [format %.3f $::margins::setup_margin($stage)]
        }
        set losses {}
        set missing 0
        set unconstrained 0
        set unparsed 0
        set readable [file readable $out_dir/$stage.tsv]
        if {$readable} {
            foreach line [split [string trim [read_text $out_dir/$stage.tsv]] "\n"] {
                lassign [split $line "\t"] name slack
                if {![dict exists $reference $name]} {
                    continue
                }
                if {[is_number $slack]} {
                    lappend losses [expr {$slack - [dict get $reference $name]}]
                } elseif {$slack eq "missing"} {
                    incr missing
                } elseif {$slack eq "unconstrained"} {
                    incr unconstrained
                } else {
                    incr unparsed
                }
            }
        }
        set cells [list $stage $margin - - -]
        if {[llength $losses]} {
            set largest [tcl::mathfunc::max {*}$losses]
            set mean [expr {[tcl::mathop::+ {*}$losses] / [llength $losses]}]
            set cells [list $stage $margin [format %.3f $largest] [format %.3f $mean] [format %.3f [percentile $losses 0.9]]]
        }
        append text [format $columns {*}$cells [llength $losses] $missing $unconstrained]

        if {!$readable} {
            append verdicts "FAIL margin $stage: no stage timing ($out_dir/$stage.tsv)\n"
        } elseif {$unparsed} {
            append verdicts "FAIL margin $stage: $unparsed unparsed slacks in $out_dir/$stage.tsv\n"
        } elseif {$stage in $unmargined && [info exists ::margins::setup_margin($stage)]} {
            append verdicts "FAIL margin $stage: setup_margin($stage) is set in $margins_file, but the stage applies no margin\n"
        } elseif {![llength $losses]} {
            append verdicts "FAIL margin $stage: no sign-off endpoint timed at this stage\n"
        } elseif {$stage in $unmargined} {
            append verdicts [format "note margin %s: no margin, the stage repairs no setup; largest loss %.3f ns\n" $stage $largest]
        } elseif {![is_number $margin]} {
            append verdicts "FAIL margin $stage: no setup_margin($stage) in $margins_file$margin_error\n"
        } elseif {$largest > $margin} {
            append verdicts [format "FAIL margin %s: largest loss %.3f ns over the margin of %.3f ns\n" $stage $largest $margin]
        } else {
            append verdicts [format "PASS margin %s: largest loss %.3f ns within the margin of %.3f ns\n" $stage $largest $margin]
        }
        if {$missing || $unconstrained} {
            append verdicts "note $stage: $missing endpoints not found by name and $unconstrained without a setup path, outside the loss figures\n"
        }
    }
    append text "\nset-up files: [file normalize $layer_rc_file], [file normalize $margins_file]\n"
    append text "final database: [file normalize $final_database]; sign-off timing: [file normalize $signoff_timing]\n"
    append text $verdicts
    set failed [regexp -line {^FAIL} $verdicts]
    if {$failed} {
        append text "CORRELATION FAIL\n"
    } else {
        append text "CORRELATION PASS\n"
    }
    write_result report.txt $text
    puts -nonewline $text
    exit $failed
}

file mkdir $out_dir
if {$step eq "extraction"} {
    extraction_step
} elseif {$step eq "signoff"} {
    signoff_step
} elseif {[dict exists $stage_databases $step]} {
    stage_step $step
} elseif {$step eq "report"} {
    report_step
} else {
    give_up "set CORRELATION_STEP to extraction, signoff, [join [dict keys $stage_databases] {, }] or report"
}
