source [file dirname [info script]]/common.tcl
set ::clock_tree_built 1

# the ECO round that goes on to fill. A round routes every net again, and a changed cell in a
# crowded region can get a detoured wire that no repair before the route saw: in the run of
# commit ff1ce10, round 2 sized u_ring/u_packet/_632_ up and moved it 26 um, and the route of
# the net from u_ring/u_packet/_631_ came out 411 um long for 23.8 um between its pins, 2.45 ns
# of slew where round 1 had left 0.83 ns. So the rounds are taken in order, and a round replaces
# the one kept so far only when, on the extraction that each round ends with, it leaves fewer
# pins over their slew and capacitance limits, or as many with no worse worst slew and
# capacitance, and its setup and hold slack are no worse than the kept round's where that is
# below zero. Round 1 is kept when no later round is better. ECO_ROUNDS (route.mk) gives the count
if {![info exists ::env(ECO_ROUNDS)] || ![string is integer -strict $::env(ECO_ROUNDS)] || $::env(ECO_ROUNDS) < 1} {
    error "ECO_ROUNDS is not a round count: route.mk sets it"
}
set rounds {}
for {set round 1} {$round <= $::env(ECO_ROUNDS)} {incr round} {
    lappend rounds [expr {$round == 1 ? "7_eco" : "7_eco$round"}]
}
set picked_db $flow_build/7_eco_picked.odb

# one round's figures on its own extraction, from a session of its own
if {[info exists ::env(ECO_FIGURES)]} {
    set stage $::env(ECO_FIGURES)
    load_stage $stage
    # a round that is not kept copies its input database and writes no extraction of its own;
    # the extraction of that input, made at the round's start, stands for it
    set extracted $stage
    if {[lsearch -glob [read_file_lines $flow_build/$stage.log] "eco: NOT KEPT*"] >= 0} {
        set extracted ${stage}_in
    }
    foreach corner {ss ff} {
        read_spef -corner $corner $flow_build/$extracted.$corner.spef
    }
    set figures [dict create \
        electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}] \
        slew [sta::max_slew_check_slack_limit] \
        capacitance [sta::max_capacitance_check_slack_limit] \
        setup [sta::worst_slack_cmd max] \
        hold [sta::worst_slack_cmd min]]
    set channel [open $flow_build/$stage.figures w]
    puts $channel $figures
    close $channel
    exit 0
}

foreach stage $rounds {
    file delete -force $flow_build/$stage.figures
    if {[catch {exec env ECO_FIGURES=$stage openroad -exit -no_init -threads [ord::thread_count] \
            [info script] > $flow_build/${stage}_figures.log 2>@1} message]} {
        error "the figures of $stage stopped ($flow_build/${stage}_figures.log): $message"
    }
    set figures($stage) [lindex [read_file_lines $flow_build/$stage.figures] 0]
    foreach key {electrical slew capacitance setup hold} {
        if {![string is double -strict [dict get $figures($stage) $key]]} {
            error "$stage: no figure for $key in $flow_build/$stage.figures"
        }
    }
    puts "eco: $stage: [dict get $figures($stage) electrical] pins over their slew or capacitance limits,\
        worst slew and capacitance slack over the limit [format %.3f [dict get $figures($stage) slew]] and\
        [format %.3f [dict get $figures($stage) capacitance]], setup [format %.3f [expr {1e9 * [dict get $figures($stage) setup]}]] ns,\
        hold [format %.3f [expr {1e9 * [dict get $figures($stage) hold]}]] ns"
}

set picked [lindex $rounds 0]
foreach stage [lrange $rounds 1 end] {
    set a $figures($picked)
    set b $figures($stage)
    set fewer [expr {[dict get $b electrical] < [dict get $a electrical]}]
    set as_few [expr {[dict get $b electrical] == [dict get $a electrical]
        && [dict get $b slew] >= [dict get $a slew] && [dict get $b capacitance] >= [dict get $a capacitance]}]
    set timing [expr {[dict get $b setup] >= min(0.0, [dict get $a setup]) && [dict get $b hold] >= min(0.0, [dict get $a hold])}]
    if {($fewer || $as_few) && $timing} {
        set picked $stage
    }
}
file copy -force $flow_build/$picked.odb $picked_db
puts "eco: $picked goes on to fill"
