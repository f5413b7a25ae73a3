set out_dir [lindex $argv 0]
file mkdir $out_dir $out_dir/sram

set kit $::env(PDK_ROOT)/sky130A
set cell_lib $kit/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
set sram_dir $kit/libs.ref/sky130_sram_macros
set rules_file $kit/libs.tech/openlane/rules.openrcx.sky130A.max.calibre

proc read_file {path} {
    set channel [open $path r]
    set text [read $channel]
    close $channel
    return $text
}

proc write_file {path text} {
    set channel [open $path w]
    puts -nonewline $channel $text
    close $channel
}

# cells in the slow library
set lib_cells [lsort -unique [regexp -all -inline -- {sky130_fd_sc_hd__[a-z0-9_]+} \
    [join [regexp -all -inline -- {cell\s*\(\s*"?sky130_fd_sc_hd__[a-z0-9_]+} [read_file $cell_lib]]]]]

# excluded cells
# the kit's own exclusion list (cells with layout problems, power-domain and probe cells)
set dont_use [split [string trim [read_file $kit/libs.tech/openlane/sky130_fd_sc_hd/drc_exclude.cells]] "\n"]

# enable flops: their scan twins (sedfxtp) cost about 0.4 ns on every path at ss
lappend dont_use {*}[lsearch -all -inline -regexp $lib_cells {__s?edfx[tb]p_}]

# plain clock gates: gating goes through the wrapper's sdlclkp only
lappend dont_use {*}[lsearch -all -inline -regexp $lib_cells {__dlclkp_}]

# weakest drive of every function: too slow at ss on any real load
lappend dont_use {*}[lsearch -all -inline -regexp $lib_cells {__[a-z0-9]+_0$}]

set dont_use [lsort -unique [lmap cell $dont_use {expr {$cell in $lib_cells ? $cell : [continue]}}]]
write_file $out_dir/dont_use.txt "[join $dont_use \n]\n"

# delay cells, held back until hold repair: the resizer otherwise takes them as fanout buffers
set hold_cells [lsearch -all -inline -regexp $lib_cells {__(clkdlybuf4s|dlygate4sd|dlymetal6s)\d+_\d+$}]
set hold_cells [lmap cell $hold_cells {expr {$cell in $dont_use ? [continue] : $cell}}]
write_file $out_dir/hold_cells.txt "[join $hold_cells \n]\n"

# clock-tree cells
# clock buffers and inverters of drive 2 and more; the _1 sizes cannot hold the 150 ps clock slew
set cts_buffers {}
set cts_inverters {}
foreach cell $lib_cells {
    if {$cell in $dont_use} {
        continue
    }
    if {[regexp {__clkbuf_(\d+)$} $cell -> drive] && $drive >= 2} {
        lappend cts_buffers $cell
    }
    if {[regexp {__clkinv_(\d+)$} $cell -> drive] && $drive >= 2} {
        lappend cts_inverters $cell
    }
}
write_file $out_dir/cts_cells.txt "[join [concat $cts_buffers $cts_inverters] \n]\n"

# per-layer unit r and c from the slow-corner extraction rules
# the rules number li1 as metal 1, so met1 is metal 2
set rules [split [read_file $rules_file] "\n"]

# coupling and fringe of a rules table at a spacing, interpolated between its rows
proc rule_capacitance {rules title spacing} {
    set start [lsearch -exact $rules $title]
    if {$start < 0} {
        error "no table '$title' in the extraction rules"
    }
    set rows {}
    for {set index [expr {$start + 2}]} {![string match "END*" [lindex $rules $index]]} {incr index} {
        lappend rows [lindex $rules $index]
    }
    foreach lower [lrange $rows 0 end-1] upper [lrange $rows 1 end] {
        lassign $lower s0 coupling0 fringe0
        lassign $upper s1 coupling1 fringe1
        if {$spacing <= $s1} {
            set share [expr {max(0.0, ($spacing - $s0) / ($s1 - $s0))}]
            return [list [expr {$coupling0 + $share * ($coupling1 - $coupling0)}] \
                [expr {$fringe0 + $share * ($fringe1 - $fringe0)}]]
        }
    }
    error "spacing $spacing beyond table '$title'"
}

# openrcx counts both sides of a row: a wire between two neighbours at the row's spacing
# extracts 2 x (coupling + fringe) pF/um, and its resistance is the first value of the
# layer's RESOVER table in kohm/um (checked on a test layout of straight wires)
#
# each layer is taken with neighbours on both sides at every other track and over the layer
# below; the layer above lies over the share of its length given here. The rules' tables with
# that layer as a full plane read 12 to 21% over the fit to the extraction of the first
# full run, since the routed block covers under a fifth of each layer; the shares are the ones
# that meet that fit (flow-correlation record)
set above_share {met1 0.25 met2 0.0 met3 0.55 met4 0.05 met5 0.0}
set tech_lef [read_file $::env(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef]
set layer_rc {}
foreach layer {met1 met2 met3 met4 met5} rules_index {2 3 4 5 6} {
    set first [string first "LAYER $layer\n" $tech_lef]
    set section [string range $tech_lef $first [string first "END $layer" $tech_lef $first]]
    regexp {\n\s*PITCH ([0-9.]+)} $section -> pitch
    regexp {\n\s*WIDTH ([0-9.]+) ;} $section -> width

    set spacing [expr {2 * $pitch - $width}]
    set below [expr {$rules_index - 1}]
    lassign [rule_capacitance $rules "Metal $rules_index OVER $below" $spacing] coupling fringe
    set open [expr {2.0 * ($coupling + $fringe)}]
    set covered $open
    if {$rules_index < 6} {
        lassign [rule_capacitance $rules "Metal $rules_index OVER $below UNDER [expr {$rules_index + 1}]" $spacing] coupling fringe
        set covered [expr {2.0 * ($coupling + $fringe)}]
    }
    set capacitance [expr {$open + [dict get $above_share $layer] * ($covered - $open)}]

    set start [lsearch -exact $rules "Metal $rules_index RESOVER 0"]
    set resistance [lindex [lindex $rules [expr {$start + 2}]] 3]
    dict set layer_rc $layer [list $resistance $capacitance]
}

set text ""
foreach {layer rc} $layer_rc {
    append text [format "set_layer_rc -layer %s -resistance %.4e -capacitance %.4e\n" $layer {*}$rc]
}

# via resistance per cut in kohm, from the contact resistances of the kit's magic technology
# file (extract section, milliohm per contact: mcon 9300, m2c 4500, m3c 3410, via3 3410, via4 380)
set magic_tech [split [read_file $kit/libs.tech/magic/sky130A.tech] "\n"]
foreach via {mcon via via2 via3 via4} contact {mcon m2c m3c via3 via4} {
    set line [lsearch -inline -regexp $magic_tech "^\\s*contact\\s+$contact\\s+\[0-9\]+\\s*$"]
    if {$line eq ""} {
        error "no contact resistance for $contact in the magic technology file"
    }
    append text [format "set_layer_rc -via %s -resistance %.4e\n" $via [expr {[lindex $line 2] / 1.0e6}]]
}

# placement and routing estimates: signals on the met2/met3 pair, clocks on met3/met4
proc mean_rc {layer_rc layers} {
    set resistance 0.0
    set capacitance 0.0
    foreach layer $layers {
        lassign [dict get $layer_rc $layer] r c
        set resistance [expr {$resistance + $r / [llength $layers]}]
        set capacitance [expr {$capacitance + $c / [llength $layers]}]
    }
    return [list $resistance $capacitance]
}
append text [format "set_wire_rc -signal -resistance %.4e -capacitance %.4e\n" {*}[mean_rc $layer_rc {met2 met3}]]
append text [format "set_wire_rc -clock -resistance %.4e -capacitance %.4e\n" {*}[mean_rc $layer_rc {met3 met4}]]
write_file $out_dir/layer_rc.tcl $text

# setup margin per stage, in ns
# each is the setup repair target of its stage and covers the slack that the stage loses to
# sign-off on the final block's 100 worst endpoints (flow-correlation record). The floorplan
# stage runs no timing and the detailed route no repair (the ECO repairs the routed block), so
# neither has a margin; the record reports their losses without judging them. The placement and
# clock-tree margins stay below the closure run's largest losses (3.54 and 3.36 ns), which were
# single endpoints whose cause those stages cannot see (a data net detoured at global route, a
# product register not traced); asking sizing for 3.5 to 4 ns there would work on thousands of
# paths that close at sign-off. The clock-tree margin is the 1.29 ns that the run of commit
# f999965 lost at the clock tree on u_stream/status_frames (0.88 ns later launch and 0.64 later
# capture after the global-route stage's clock-wire repair and balancing) with 0.2 on top
# (runs/flow-channel-rows.rst). The ECO repairs on an extraction of its own routed block with
# the rules that sign-off uses, so its loss is only what its session and sign-off's differ in.
# These losses were taken against the detailed route's own extraction, and the ECO's against
# nothing, so no value here has yet been held against a sign-off run
write_file $out_dir/margins.tcl [join {
    "set setup_margin(place) 2.0"
    "set setup_margin(cts) 1.5"
    "set setup_margin(grt) 0.3"
    "set setup_margin(eco) 0.1"
} "\n"]\n

# sram views for the flow
# liberty without the 0.04 ns pin slew limit, which no cell meets at ss; the sdc sets a max transition instead
foreach lib [glob $sram_dir/lib/sky130_sram_*_TT_1p8V_25C.lib] {
    set text [regsub -all -line {^\s*max_transition\s*:\s*0\.04\s*;\s*\n} [read_file $lib] ""]
    write_file $out_dir/sram/[file tail $lib] $text
}

# lef with a gate area on every input, so that antenna repair protects the macro pins
foreach lef [glob $sram_dir/lef/sky130_sram_*.lef] {
    set text [regsub -all -line {^(\s*)DIRECTION INPUT ;$} [read_file $lef] "&\n\\1ANTENNAGATEAREA 0.06 ;"]
    write_file $out_dir/sram/[file tail $lef] $text
}
