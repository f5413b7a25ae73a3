source flow/common.tcl
set work $::env(SCAN_WORK)
read_timing_views
read_db $work/4_2_detail_place.odb
set block [ord::get_db_block]

write_verilog $work/dunkeld_sse.v

# both chip selects of every macro, for the bench
set selects {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        foreach pin {csb0 csb1} {
            lappend selects "dut.\\[$inst getName] .$pin"
        }
    }
}
set include [open $work/macros.vh w]
puts $include "localparam MACROS = [expr {[llength $selects] / 2}];"
puts $include "wire \[[expr {[llength $selects] - 1}]:0\] chip_selects = {[join $selects {, }]};"
close $include

proc is_scan_flop {inst} {
    return [expr {[[$inst getMaster] findMTerm SCD] ne "NULL"}]
}

# scan pins reached from a net through buffers and inverters, each with its inversion
proc scan_loads {net inverted} {
    set loads {}
    set nets [list [list $net $inverted]]
    set seen {}
    while {[llength $nets]} {
        set nets [lassign $nets item]
        lassign $item net inverted
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[string match "scan_out*" [$bterm getName]]} {
                lappend loads [list port [$bterm getName] $inverted]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            set master [[$inst getMaster] getName]
            if {$pin eq "SCD" && [is_scan_flop $inst]} {
                lappend loads [list flop $inst $inverted]
            } elseif {$pin eq "A" && [regexp {__(inv|clkinv|clkinvlp|bufinv)_[0-9]+$} $master]} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} {
                    lappend nets [list $output [expr {!$inverted}]]
                }
            } elseif {$pin eq "A" && [regexp {__(buf|bufbuf|clkbuf|dlygate\w+|dlymetal\w+|clkdlybuf\w+)_[0-9]+$} $master]} {
                set output [[$inst findITerm X] getNet]
                if {$output ne "NULL"} {
                    lappend nets [list $output $inverted]
                }
            }
        }
    }
    return $loads
}

set scan_flops 0
foreach inst [$block getInsts] {
    if {[is_scan_flop $inst]} {
        incr scan_flops
    }
}

# each chain from its scan_in port, one scan pin at a time, to the scan_out port it reaches
set problems 0
set chained [dict create]
set lengths [open $work/chains.txt w]
set orders [open $work/chain_order.txt w]
foreach index {0 1 2 3 4 5 6 7} {
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set inverted 0
    set order {}
    set end ""
    while {1} {
        set loads [scan_loads $net $inverted]
        if {[llength $loads] != 1} {
            set where [expr {[llength $order] ? "after [[lindex $order end] getName]" : "at the port"}]
            puts "scan chain $index: [llength $loads] scan loads $where [lmap load $loads {lindex $load 1}]"
            incr problems
            break
        }
        lassign [lindex $loads 0] kind object inverted
        if {$kind eq "port"} {
            set end $object
            break
        }
        if {[dict exists $chained [$object getName]]} {
            puts "scan chain $index: [$object getName] already on chain [dict get $chained [$object getName]]"
            incr problems
            break
        }
        dict set chained [$object getName] $index
        lappend order $object
        set net [[$object findITerm Q] getNet]
    }
    if {$end ne "scan_out\[$index\]"} {
        puts "scan chain $index: does not end at scan_out\[$index\]"
        incr problems
    }
    set ends [expr {[llength $order] ? "[[lindex $order 0] getName] to [[lindex $order end] getName]" : "none"}]
    puts [format "scan chain %d: %d flops, %s, %s" $index [llength $order] \
        [expr {$inverted ? "inverted" : "not inverted"}] $ends]
    puts $lengths "$index [llength $order] $inverted"
    foreach inst $order {
        puts $orders "$index [$inst getName]"
    }
}
close $lengths
close $orders

puts "scan flops: $scan_flops, on chains: [dict size $chained]"
if {[dict size $chained] != $scan_flops} {
    incr problems
}
if {$problems} {
    puts "scan chains: $problems problems"
    exit 1
}
puts "scan chains: traced"
