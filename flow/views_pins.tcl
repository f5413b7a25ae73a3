# pin table of the integration notes, from the abstract
lassign $argv lef_file table_file

set channel [open $lef_file r]
set lines [split [read $channel] "\n"]
close $channel

# pin groups by port budget, as the constraints name them
set groups {
    {swath_ready band_ready} "west stream output"
    {swath_* band_*} "west stream input"
    stitch_ready "east stream input"
    stitch_* "east stream output"
    ring_in_* "ring input"
    ring_out_* "ring output"
    {clk ring_clk} "clock"
    {rst_n ring_rst_n} "reset"
    {scan_* test_mode} "test"
}

proc group_of {name} {
    foreach {patterns group} $::groups {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                return $group
            }
        }
    }
    error "pin $name is in no group"
}

set pins {}
set supplies {}
set in_obstruction 0
foreach line $lines {
    if {[regexp {^\s+SIZE ([0-9.]+) BY ([0-9.]+) ;} $line -> width height]} {
    } elseif {[regexp {^\s+PIN (\S+)} $line -> pin]} {
        set use SIGNAL
    } elseif {[regexp {^\s+DIRECTION (\S+) ;} $line -> direction]} {
    } elseif {[regexp {^\s+USE (\S+) ;} $line -> use]} {
    } elseif {[regexp {^\s+LAYER (\S+) ;} $line -> layer]} {
    } elseif {[regexp {^\s+RECT ([0-9.]+) ([0-9.]+) ([0-9.]+) ([0-9.]+) ;} $line -> x0 y0 x1 y1] && [info exists pin]} {
        if {$use in {POWER GROUND}} {
            dict lappend supplies $pin [list $layer $x0 $y0 $x1 $y1]
        } else {
            dict lappend pins $pin [list $direction $layer $x0 $y0 $x1 $y1]
        }
    } elseif {[regexp {^\s+END (\S+)} $line -> name] && [info exists pin] && $name eq $pin} {
        unset pin
    }
}

# side and position along it: y from the south edge on the west and east, x from the west
# edge on the north and south
set rows {}
dict for {pin shapes} $pins {
    if {[llength $shapes] != 1} {
        error "pin $pin has [llength $shapes] shapes"
    }
    lassign [lindex $shapes 0] direction layer x0 y0 x1 y1
    if {$x0 == 0} {
        set side west
        set position [expr {($y0 + $y1) / 2}]
    } elseif {$x1 == $width} {
        set side east
        set position [expr {($y0 + $y1) / 2}]
    } elseif {$y0 == 0} {
        set side south
        set position [expr {($x0 + $x1) / 2}]
    } elseif {$y1 == $height} {
        set side north
        set position [expr {($x0 + $x1) / 2}]
    } else {
        error "pin $pin is not on an edge"
    }
    lappend rows [list $pin [string tolower $direction] [group_of $pin] $side $layer $position]
}

set text ".. list-table::\n   :header-rows: 1\n\n"
append text "   * - pin\n     - dir\n     - group\n     - side\n     - layer\n     - position (um)\n"
foreach side {west east north south} {
    foreach row [lsort -real -index 5 [lsearch -all -inline -index 3 $rows $side]] {
        lassign $row pin direction group side layer position
        append text "   * - ``$pin``\n     - $direction\n     - $group\n     - $side\n     - $layer\n     - [format %.2f $position]\n"
    }
}

# supplies: straps on one layer, summarized; full straps span the widest extent of the pin
foreach {pin shapes} $supplies {
    set layers [lsort -unique [lmap shape $shapes {lindex $shape 0}]]
    set left [tcl::mathfunc::min {*}[lmap shape $shapes {lindex $shape 1}]]
    set right [tcl::mathfunc::max {*}[lmap shape $shapes {lindex $shape 3}]]
    set full {}
    set pieces {}
    foreach shape $shapes {
        lassign $shape layer x0 y0 x1 y1
        set centre [format %.2f [expr {($y0 + $y1) / 2}]]
        if {$x0 == $left && $x1 == $right} {
            lappend full $centre
        } else {
            lappend pieces [format "x %.2f to %.2f at y %s" $x0 $x1 $centre]
        }
    }
    set full [lsort -real $full]
    set pieces [lsort -dictionary $pieces]
    set widths [lsort -unique -real [lmap shape $shapes {format %.2f [expr {[lindex $shape 4] - [lindex $shape 2]}]}]]
    set pitch [format %.2f [expr {([lindex $full end] - [lindex $full 0]) / ([llength $full] - 1)}]]
    set text_of_pieces [expr {[llength $pieces] ? ", and pieces [join $pieces {, }]" : ""}]
    set description [format "%d straps %s um wide from x %.2f to %.2f, centres y %s to %s at a %s um pitch%s" \
        [llength $full] [join $widths ", "] $left $right [lindex $full 0] [lindex $full end] $pitch $text_of_pieces]

    # the cell wrapped at the document's line length
    set lines {}
    set line ""
    foreach word $description {
        if {[string length "$line $word"] > 92} {
            lappend lines $line
            set line $word
        } else {
            set line [string trim "$line $word"]
        }
    }
    lappend lines $line
    append text [format "   * - ``%s``\n     - inout\n     - supply\n     - top face\n     - %s\n     - %s\n" \
        $pin [join $layers ", "] [join $lines "\n       "]]
}

set channel [open $table_file w]
puts -nonewline $channel $text
close $channel
puts "views: $table_file, [llength $rows] signal pins, [dict size $supplies] supplies"
