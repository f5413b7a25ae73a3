set flow_build $::env(FLOW_BUILD)
set setup_dir $::env(SETUP_DIR)
set sdc_file $::env(SDC)
set platform_dir $::env(FLOW_HOME)/platforms/sky130hd
set cell_lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib

proc read_file_lines {path} {
    set channel [open $path r]
    set lines [split [string trim [read $channel]] "\n"]
    close $channel
    return $lines
}

proc read_physical_views {} {
    global platform_dir setup_dir
    read_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
    read_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
    foreach lef [lsort [glob $setup_dir/sram/*.lef]] {
        read_lef $lef
    }
}

# slow and fast corners; the macros have a typical view only, so both corners take it
proc read_timing_views {} {
    global cell_lib_dir setup_dir
    define_corners ss ff
    read_liberty -corner ss $cell_lib_dir/sky130_fd_sc_hd__ss_100C_1v60.lib
    read_liberty -corner ff $cell_lib_dir/sky130_fd_sc_hd__ff_n40C_1v95.lib
    foreach lib [lsort [glob $setup_dir/sram/*.lib]] {
        read_liberty -corner ss $lib
        read_liberty -corner ff $lib
    }
}

proc apply_flow_setup {} {
    global setup_dir sdc_file
    read_sdc $sdc_file
    source $setup_dir/layer_rc.tcl
    uplevel #0 [list source $setup_dir/margins.tcl]
    set_dont_use [read_file_lines $setup_dir/dont_use.txt]
}

# delay cells stay out of every repair before hold repair
proc hold_back_delay_cells {} {
    global setup_dir
    set_dont_use [read_file_lines $setup_dir/hold_cells.txt]
}

# signals stay on met1 to met4; met5 carries only the grid
proc set_layers {} {
    set_routing_layers -signal met1-met4 -clock met3-met4
}

proc load_stage {name} {
    global flow_build
    read_timing_views
    read_db $flow_build/$name.odb
    apply_flow_setup
    set_layers
}

proc save_stage {name} {
    global flow_build
    write_db $flow_build/$name.odb
    puts "saved $flow_build/$name.odb"
}

# the eight macro instances by the plan's wrapper names, found by master class and name
proc find_macro {wrapper} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [regexp "^$wrapper\[./\]" [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "expected one macro inside $wrapper, found [llength $found]"
    }
    return [lindex $found 0]
}

proc centre_of {object} {
    set box [$object getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# a point just outside the macro edge nearest to one of its pins, inside the core
proc beside_pin {iterm offset} {
    set core [[ord::get_db_block] getCoreArea]
    set macro [[$iterm getInst] getBBox]
    set pin [$iterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    # the macro's edges by their distance from the pin; an edge flush with the core's edge has
    # no room outside it, so the nearest edge that faces the core is taken
    set candidates [list \
        [list [expr {$y - [$macro yMin]}] $x [expr {[$macro yMin] - $offset}]] \
        [list [expr {[$macro yMax] - $y}] $x [expr {[$macro yMax] + $offset}]] \
        [list [expr {$x - [$macro xMin]}] [expr {[$macro xMin] - $offset}] $y] \
        [list [expr {[$macro xMax] - $x}] [expr {[$macro xMax] + $offset}] $y]]
    # along the edge the point is held inside the core: for a pin on an edge that the macro
    # shares with the core's edge, the side points at the pin's height lay above the core's
    # top row, and the tie and input buffer of u_band_ram0 addr1[0] went to the macro's far
    # edge in the run of commit 7c54a8f (662 um of met4 round the macro, an antenna miss)
    foreach candidate [lsort -integer -index 0 $candidates] {
        lassign $candidate distance cx cy
        if {$cx == [$macro xMin] - $offset || $cx == [$macro xMax] + $offset} {
            set cy [expr {min(max($cy, [$core yMin]), [$core yMax] - [dbu 3])}]
        } else {
            set cx [expr {min(max($cx, [$core xMin]), [$core xMax] - [dbu 20])}]
        }
        if {$cx >= [$core xMin] && $cx <= [$core xMax] - [dbu 20] && $cy >= [$core yMin] && $cy <= [$core yMax] - [dbu 3]} {
            return [list $cx $cy]
        }
    }
    error "no room beside [[$iterm getInst] getName]/[[$iterm getMTerm] getName] inside the core"
}

proc microns {dbu} {
    return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
    return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# pitch of the met4 and met5 straps, four times the 6.9 um grid of the macro top edges
set strap_pitch 27.6

# placed y (um) of the centre of an upright met4 shape of a turned macro; a turn maps the
# master's x onto the placed y, reversed for R270 and MYR90
proc ring_side_centres_of {inst shape} {
    set x [microns [expr {([$shape xMin] + [$shape xMax]) / 2}]]
    if {[$inst getOrient] in {R270 MYR90}} {
        set x [expr {[microns [[$inst getMaster] getWidth]] - $x}]
    }
    return [expr {[microns [[$inst getBBox] yMin]] + $x}]
}

# centres of the horizontal met4 sides of a turned macro's supply ring, lowest first
proc ring_side_centres {inst pin} {
    set centres {}
    foreach mpin [[[$inst getMaster] findMTerm $pin] getMPins] {
        foreach shape [$mpin getGeometry] {
            if {[[$shape getTechLayer] getName] eq "met4" && [$shape getDX] < [$shape getDY]} {
                lappend centres [ring_side_centres_of $inst $shape]
            }
        }
    }
    return [lsort -real $centres]
}
