source [file dirname [info script]]/common.tcl
set ::clock_tree_built 1
load_stage 7_drt

# parasitics of the routed wires, slow rules at ss and fast rules at ff, from a session of
# their own: extraction in this one would leave wires that the router rejects (DRT-1010)
proc read_extraction {stage} {
    global flow_build
    exec env EXTRACT_STAGE=$stage openroad -exit -no_init -threads [ord::thread_count] \
        [file dirname [info script]]/extract.tcl > $flow_build/${stage}_extract.log 2>@1
    foreach corner {ss ff} {
        read_spef -corner $corner $flow_build/$stage.$corner.spef
    }
}

proc drives_anything {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
            return 1
        }
    }
    return 0
}

proc eco_figures {label} {
    puts "eco: $label"
    report_worst_slack -max
    report_worst_slack -min
    report_tns -max
    report_tns -min
    puts "eco: [sta::max_slew_violation_count] pins over their slew limit"
}

read_extraction 7_drt
eco_figures "routed"

# cells as they stand; only new and resized cells may move
set block [ord::get_db_block]
set masters [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
global_route -start_incremental

# a tie cell that reaches macro pins across the core breaks the antenna rule at those pins,
# whatever the diodes: each tied macro pin gets a tie cell of its own just outside the macro
set tie_master [[ord::get_db] findMaster sky130_fd_sc_hd__conb_1]
set new_ties {}
set old_tie_nets {}
foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $tie_master} {
        continue
    }
    foreach port {HI LO} {
        set net [[$inst findITerm $port] getNet]
        if {$net eq "NULL"} {
            continue
        }
        foreach load [$net getITerms] {
            set macro [$load getInst]
            if {![[$macro getMaster] isBlock]} {
                continue
            }
            set name macro_tie_[llength $new_ties]
            set tie [odb::dbInst_create $block $tie_master $name]
            set pin [$load getBBox]
            set outline [$macro getBBox]
            set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
            set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
            set step 3000
            set edges [list [expr {$y - [$outline yMin]}] [expr {[$outline yMax] - $y}] \
                [expr {$x - [$outline xMin]}] [expr {[$outline xMax] - $x}]]
            switch [lsearch -exact $edges [tcl::mathfunc::min {*}$edges]] {
                0 {set y [expr {[$outline yMin] - $step}]}
                1 {set y [expr {[$outline yMax] + $step}]}
                2 {set x [expr {[$outline xMin] - $step}]}
                3 {set x [expr {[$outline xMax] + $step}]}
            }
            $tie setLocation $x $y
            $tie setPlacementStatus PLACED
            set tie_net [odb::dbNet_create $block $name]
            $load disconnect
            $load connect $tie_net
            [$tie findITerm $port] connect $tie_net
            lappend new_ties $tie
            dict set old_tie_nets [$net getName] $net
        }
    }
}

# an old tie net left with diodes alone goes, with its diodes and tie
foreach net [dict values $old_tie_nets] {
    set others [lsearch -all -inline -not [lmap iterm [$net getITerms] {
        expr {[[[$iterm getInst] getMaster] getName] in {sky130_fd_sc_hd__diode_2 sky130_fd_sc_hd__conb_1}}
    }] 1]
    if {[llength $others] == 0} {
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            $iterm disconnect
            if {[[$inst getMaster] getName] eq "sky130_fd_sc_hd__diode_2" || ![drives_anything $inst]} {
                odb::dbInst_destroy $inst
            }
        }
        odb::dbNet_destroy $net
    } elseif {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "eco: [llength $new_ties] macro pins tied beside the macro"

# wires first, then hold and setup on the extracted parasitics
repair_design -match_cell_footprint
unset_dont_use [read_file_lines $setup_dir/hold_cells.txt]
repair_timing -hold -hold_margin 0.02 -match_cell_footprint
repair_timing -setup -setup_margin 0.0 -match_cell_footprint

set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
        lappend changed $inst
    }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && [dict exists $masters [$inst getName]]} {
        $inst setPlacementStatus PLACED
    }
}

# the wires of every net on a new or resized cell are routed again, and those of the cells
# beside them, whose pins can lose their access points to a new neighbour (DRT-1231)
set near 2000
set row_height 2720
set by_row [dict create]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        dict lappend by_row [expr {[[$inst getBBox] yMin] / $row_height}] $inst
    }
}
set touched $changed
foreach inst $changed {
    set box [$inst getBBox]
    set row [expr {[$box yMin] / $row_height}]
    foreach neighbour_row [list [expr {$row - 1}] $row [expr {$row + 1}]] {
        if {![dict exists $by_row $neighbour_row]} {
            continue
        }
        foreach other [dict get $by_row $neighbour_row] {
            set other_box [$other getBBox]
            if {[$other_box xMax] >= [$box xMin] - $near && [$other_box xMin] <= [$box xMax] + $near} {
                lappend touched $other
            }
        }
    }
}
set nets {}
foreach inst $touched {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            dict set nets [$net getName] $net
        }
    }
}
foreach net [dict values $nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco: [llength $changed] cells new or resized, [dict size $nets] nets of [llength [lsort -unique $touched]] cells routed again"
global_route -end_incremental

# a pin that still finds no access point stops the router (DRT-1231): its net's wire goes too,
# and the route runs again
set route_options [list -verbose 1 -output_drc $flow_build/7_eco_violations.rpt]
for {set attempt 1} {[catch {detailed_route {*}$route_options} message]} {incr attempt} {
    set log [read_file_lines $flow_build/7_eco.log]
    set line [lsearch -inline -regexp [lreverse $log] {DRT-1231\] Pin .* does not have access point}]
    if {$attempt > 3 || ![regexp {Pin (\S+) does not have} $line -> pin_name]} {
        error "detailed route: $message"
    }
    set inst [$block findInst [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]]
    set net [[$inst findITerm [string range $pin_name [expr {[string last / $pin_name] + 1}] end]] getNet]
    puts "eco: $pin_name has no access point, its net [$net getName] is routed again"
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
for {set round 1} {$round <= 3 && [check_antennas] > 0} {incr round} {
    repair_antennas sky130_fd_sc_hd__diode_2 -iterations 1 -ratio_margin 30
    detailed_route {*}$route_options
}
check_antennas -report_file $flow_build/7_eco_antennas.rpt
if {![design_is_routed]} {
    error "nets left unrouted"
}
check_placement -verbose
report_design_area

global_connect
save_stage 7_eco

read_extraction 7_eco
eco_figures "repaired"
report_check_types -max_slew -max_capacitance -max_fanout -violators
