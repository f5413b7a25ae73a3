source [file dirname [info script]]/common.tcl
load_stage 4_1_global_place
set block [ord::get_db_block]

# constraints; one that matches nothing only warns, so the makefile looks for it in the logs
sta::redirect_string_begin
check_setup -verbose
set report [string trim [sta::redirect_string_end]]
if {$report ne ""} {
    puts $report
    error "check_setup found unconstrained or unclocked timing"
}
puts "ci: every endpoint constrained"

# macros: placed and fixed, inside the core, apart, on the manufacturing grid
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
foreach inst $macros {
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
        error "[$inst getName] is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        error "[$inst getName] lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        error "[$inst getName] is off the manufacturing grid"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
            && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            error "[$inst getName] overlaps [$other getName]"
        }
    }
}
puts "ci: [llength $macros] macros placed legally"

# supplies: every supply pin on a supply net (the grid stage checks the grid itself)
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            error "[$inst getName]/[[$iterm getMTerm] getName] has no supply net"
        }
    }
}
puts "ci: supplies connected"
