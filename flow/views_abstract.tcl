source [file dirname [info script]]/common.tcl
set views_dir $::env(VIEWS_DIR)

read_db $flow_build/route/final.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]

proc lef_number {dbu} {
    return [format %.3f [microns $dbu]]
}

proc lef_rect {x0 y0 x1 y1} {
    global die
    set x0 [expr {$x0 - [$die xMin]}]
    set x1 [expr {$x1 - [$die xMin]}]
    set y0 [expr {$y0 - [$die yMin]}]
    set y1 [expr {$y1 - [$die yMin]}]
    return "        RECT [lef_number $x0] [lef_number $y0] [lef_number $x1] [lef_number $y1] ;"
}

# gate and diffusion area of every cell pin, from the cell and macro LEFs
set antenna {}
foreach lef [concat [list $platform_dir/lef/sky130_fd_sc_hd_merged.lef] [lsort [glob $setup_dir/sram/*.lef]]] {
    foreach line [read_file_lines $lef] {
        if {[regexp {^MACRO (\S+)} $line -> macro]} {
            continue
        }
        if {[regexp {^\s+PIN (\S+)} $line -> pin]} {
            continue
        }
        if {[regexp {^\s+ANTENNA(GATE|DIFF)AREA\s+([0-9.]+) ;} $line -> kind area]} {
            dict set antenna $macro/$pin $kind $area
        }
    }
}

# pins
# each port's areas sum the gates and diffusions that its net reaches inside the block, so that
# the top's antenna check sees them; the block's own wire to the port is not counted
set text ""
set signal_count 0
foreach name [lsort -dictionary [lmap bterm [$block getBTerms] {$bterm getName}]] {
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    set use [$bterm getSigType]
    if {$use eq "SIGNAL" && [$net getSigType] eq "CLOCK"} {
        set use CLOCK
    }
    append text "  PIN $name\n    DIRECTION [$bterm getIoType] ;\n    USE $use ;\n"
    if {$use in {SIGNAL CLOCK}} {
        incr signal_count
        set areas {GATE 0.0 DIFF 0.0}
        foreach iterm [$net getITerms] {
            set key [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]
            if {[dict exists $antenna $key]} {
                dict for {kind area} [dict get $antenna $key] {
                    dict set areas $kind [expr {[dict get $areas $kind] + $area}]
                }
            }
        }
        dict for {kind area} $areas {
            if {$area > 0} {
                append text [format "    ANTENNA%sAREA %.4f ;\n" $kind $area]
            }
        }
    }
    append text "    PORT\n"
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            append text "      LAYER [[$box getTechLayer] getName] ;\n"
            append text "[lef_rect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]\n"
        }
    }
    append text "    END\n  END $name\n"
}

# obstructions
# every signal layer is blocked over the whole outline but for a window of one spacing
# around each pin, so the top reaches a pin only from outside the block; met5 carries the
# supply pins alone and stays open between them
set obstruction ""
set obstruction_count 0
foreach layer_name {li1 met1 met2 met3 met4} {
    set layer [$tech findLayer $layer_name]
    set spacing [$layer getSpacing]
    set windows {}
    foreach bterm [$block getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[$box getTechLayer] eq $layer} {
                    lappend windows [list \
                        [expr {max([$die xMin], [$box xMin] - $spacing)}] [expr {max([$die yMin], [$box yMin] - $spacing)}] \
                        [expr {min([$die xMax], [$box xMax] + $spacing)}] [expr {min([$die yMax], [$box yMax] + $spacing)}]]
                }
            }
        }
    }

    # windows by the edge they touch; the middle of the outline is one rectangle
    set west {}
    set east {}
    set south {}
    set north {}
    foreach window $windows {
        lassign $window x0 y0 x1 y1
        if {$x0 == [$die xMin]} {
            lappend west $window
        } elseif {$x1 == [$die xMax]} {
            lappend east $window
        } elseif {$y0 == [$die yMin]} {
            lappend south $window
        } elseif {$y1 == [$die yMax]} {
            lappend north $window
        } else {
            error "pin window $window on $layer_name is off the outline's edges"
        }
    }
    set left [tcl::mathfunc::max [$die xMin] {*}[lmap window $west {lindex $window 2}]]
    set right [tcl::mathfunc::min [$die xMax] {*}[lmap window $east {lindex $window 0}]]
    set bottom [tcl::mathfunc::max [$die yMin] {*}[lmap window $south {lindex $window 3}]]
    set top [tcl::mathfunc::min [$die yMax] {*}[lmap window $north {lindex $window 1}]]
    set rects [list [list $left $bottom $right $top]]

    # edge strips with the windows cut out; west and east strips run the full height
    foreach {side windows_of_side} [list west $west east $east south $south north $north] {
        switch $side {
            west {set strip [list [$die xMin] [$die yMin] $left [$die yMax]]; set axis 1}
            east {set strip [list $right [$die yMin] [$die xMax] [$die yMax]]; set axis 1}
            south {set strip [list $left [$die yMin] $right $bottom]; set axis 0}
            north {set strip [list $left $top $right [$die yMax]]; set axis 0}
        }
        lassign $strip sx0 sy0 sx1 sy1
        if {$sx0 >= $sx1 || $sy0 >= $sy1} {
            continue
        }
        set position [lindex $strip $axis]
        set end [lindex $strip [expr {$axis + 2}]]
        foreach window [lsort -integer -index $axis $windows_of_side] {
            lassign $window wx0 wy0 wx1 wy1
            set from [lindex $window $axis]
            set to [lindex $window [expr {$axis + 2}]]
            if {$from > $position} {
                lappend rects [expr {$axis ? [list $sx0 $position $sx1 $from] : [list $position $sy0 $from $sy1]}]
            }

            # behind the window, between it and the middle rectangle
            switch $side {
                west {if {$wx1 < $sx1} {lappend rects [list $wx1 $wy0 $sx1 $wy1]}}
                east {if {$wx0 > $sx0} {lappend rects [list $sx0 $wy0 $wx0 $wy1]}}
                south {if {$wy1 < $sy1} {lappend rects [list $wx0 $wy1 $wx1 $sy1]}}
                north {if {$wy0 > $sy0} {lappend rects [list $wx0 $sy0 $wx1 $wy0]}}
            }
            set position [expr {max($position, $to)}]
        }
        if {$position < $end} {
            lappend rects [expr {$axis ? [list $sx0 $position $sx1 $end] : [list $position $sy0 $end $sy1]}]
        }
    }

    append obstruction "    LAYER $layer_name ;\n"
    foreach rect $rects {
        append obstruction "[string range [lef_rect {*}$rect] 2 end]\n"
        incr obstruction_count
    }
}

set lef [open $views_dir/dunkeld_sse.lef w]
puts $lef "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;\n"
puts $lef "MACRO dunkeld_sse\n  CLASS BLOCK ;\n  FOREIGN dunkeld_sse 0 0 ;\n  ORIGIN 0 0 ;"
puts $lef "  SIZE [lef_number [$die dx]] BY [lef_number [$die dy]] ;"
puts -nonewline $lef $text
puts -nonewline $lef "  OBS\n$obstruction  END\n"
puts $lef "END dunkeld_sse\n\nEND LIBRARY"
close $lef

puts [format "views: %s/dunkeld_sse.lef, outline %s x %s um, %d signal pins, %d obstructions on li1 to met4" \
    $views_dir [lef_number [$die dx]] [lef_number [$die dy]] $signal_count $obstruction_count]
