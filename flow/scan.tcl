source [file dirname [info script]]/common.tcl
load_stage 2_1_floorplan

set block [ord::get_db_block]
set db [ord::get_db]
set dont_use [read_file_lines $setup_dir/dont_use.txt]
set scan_enable [[$block findBTerm scan_en] getNet]

# every flop to its scan twin under its own name, SCE on scan_en; SCD stays open until the
# chains are stitched by location after global placement
set replaced [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^(sky130_fd_sc_hd__)df(\w+)$} [$master getName] -> prefix function]} {
        continue
    }
    set twin [$db findMaster ${prefix}sdf$function]
    if {$twin eq "NULL" || [$twin getName] in $dont_use} {
        error "[$inst getName]: no usable scan twin for [$master getName]"
    }

    set name [$inst getName]
    set scan [odb::dbInst_create $block $twin ${name}_scan]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            [$scan findITerm [[$iterm getMTerm] getName]] connect $net
        }
    }
    [$scan findITerm SCE] connect $scan_enable
    odb::dbInst_destroy $inst
    $scan rename $name
    dict incr replaced [$twin getName]
}

dict for {master count} $replaced {
    puts [format "scan: %6d %s" $count $master]
}

save_stage 2_2_scan
