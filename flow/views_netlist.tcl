source [file dirname [info script]]/common.tcl
set views_dir $::env(VIEWS_DIR)

read_db $flow_build/route/final.odb
set block [ord::get_db_block]

# physical-only cells: masters with supply pins alone (fill and taps); diodes and ties stay
set counts {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set signals [lmap mterm [$master getMTerms] {expr {[$mterm getSigType] in {POWER GROUND} ? [continue] : 1}}]
    if {![llength $signals]} {
        dict incr counts [$master getName]
    }
}
set physical [lsort [dict keys $counts]]
puts "views: physical-only cells [join [lmap name $physical {format "%s %d" $name [dict get $counts $name]}] {, }]"

# with supplies and every cell, for LVS and power-aware simulation
write_verilog -include_pwr_gnd $views_dir/dunkeld_sse.pg.v

# logic only, for timing and simulation
write_verilog -remove_cells $physical $views_dir/dunkeld_sse.v
puts "views: $views_dir/dunkeld_sse.pg.v, $views_dir/dunkeld_sse.v"
