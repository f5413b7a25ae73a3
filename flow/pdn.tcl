source [file dirname [info script]]/common.tcl
load_stage 2_2_scan

set block [ord::get_db_block]
set core_lly [microns [[$block getCoreArea] yMin]]

# supplies
add_global_connection -net VPWR -pin_pattern {^(VPWR|VPB)$} -power
add_global_connection -net VGND -pin_pattern {^(VGND|VNB)$} -ground
add_global_connection -net VPWR -pin_pattern {^vccd1$} -power
add_global_connection -net VGND -pin_pattern {^vssd1$} -ground
global_connect
set_voltage_domain -name Core -power VPWR -ground VGND

set upright {}
set turned {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    if {[string match "*R90" [$inst getOrient]]} {
        lappend turned $inst
    } else {
        lappend upright [$inst getName]
    }
}

# met5 straps: a VPWR and a VGND strap in every pitch. Upright macros have the met4 sides of
# their rings upright, so any strap crosses them. A turned macro has them horizontal: its near
# VPWR side and far VGND side must each lie under a strap, which sets the strap offset and the
# VPWR to VGND distance (the floorplan placed all turned macros at one offset to the pitch).
# pdngen takes the offset to the first strap's centre.
set strap_width 1.6
set met5_offset [expr {$strap_pitch / 4}]
set met5_spacing [expr {$strap_pitch / 2 - $strap_width}]
if {[llength $turned]} {
    set inst [lindex $turned 0]
    set power_side [lindex [ring_side_centres $inst vccd1] 0]
    set ground_side [lindex [ring_side_centres $inst vssd1] end]
    set met5_offset [expr {fmod($power_side - $core_lly + 100 * $strap_pitch, $strap_pitch)}]
    set met5_spacing [expr {fmod($ground_side - $power_side, $strap_pitch) - $strap_width}]
    foreach other [lrange $turned 1 end] {
        set offset [expr {fmod([lindex [ring_side_centres $other vccd1] 0] - $power_side + 100 * $strap_pitch, $strap_pitch)}]
        if {abs($offset) > 0.01 && abs($offset - $strap_pitch) > 0.01} {
            error "[$other getName] is not on the strap pitch of [$inst getName]"
        }
    }
}
puts [format "grid: met5 offset %.2f um, VPWR to VGND spacing %.2f um" $met5_offset $met5_spacing]

# standard-cell grid; the block's supply pins are its met5 straps
define_pdn_grid -name core -voltage_domains Core -pins met5
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width $strap_width -pitch $strap_pitch -offset [expr {$strap_pitch / 2}]
add_pdn_stripe -grid core -layer met5 -width $strap_width -pitch $strap_pitch -offset $met5_offset \
    -spacing $met5_spacing -starts_with POWER
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# upright macros: the straps drop onto the met4 sides of their rings
define_pdn_grid -name macros -voltage_domains Core -macro -instances $upright \
    -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
add_pdn_connect -grid macros -layers {met4 met5}

pdngen

# turned macros: pdngen joins only crossing shapes, so the vias between each strap and the
# ring side under it are laid here, one every 3.2 um
set via [[ord::get_db_tech] findVia M4M5_PR]
set via_pitch 3.2
foreach inst $turned {
    set master [$inst getMaster]
    set box [$inst getBBox]
    set height [microns [$master getHeight]]
    foreach net_name {VPWR VGND} pin {vccd1 vssd1} {
        set net [$block findNet $net_name]
        set straps {}
        foreach swire [$net getSWires] {
            foreach shape [$swire getWires] {
                if {![$shape isVia] && [[$shape getTechLayer] getName] eq "met5"} {
                    lappend straps [list [microns [$shape xMin]] [microns [$shape yMin]] [microns [$shape xMax]] [microns [$shape yMax]]]
                }
            }
        }
        set swire [odb::dbSWire_create $net ROUTED]
        set count 0
        foreach mpin [[$master findMTerm $pin] getMPins] {
            foreach shape [$mpin getGeometry] {
                if {[[$shape getTechLayer] getName] ne "met4" || [$shape getDX] > [$shape getDY]} {
                    continue
                }
                set y [ring_side_centres_of $inst $shape]
                if {[$inst getOrient] in {R90 MYR90}} {
                    set x0 [expr {[microns [$box xMin]] + $height - [microns [$shape yMax]]}]
                    set x1 [expr {[microns [$box xMin]] + $height - [microns [$shape yMin]]}]
                } else {
                    set x0 [expr {[microns [$box xMin]] + [microns [$shape yMin]]}]
                    set x1 [expr {[microns [$box xMin]] + [microns [$shape yMax]]}]
                }
                foreach strap $straps {
                    lassign $strap sx0 sy0 sx1 sy1
                    if {$sy0 > $y - 0.71 || $sy1 < $y + 0.71} {
                        continue
                    }
                    for {set x [expr {max($x0, $sx0) + 1.0}]} {$x < min($x1, $sx1) - 1.0} {set x [expr {$x + $via_pitch}]} {
                        odb::dbSBox_create $swire $via [dbu $x] [dbu $y] STRIPE
                        incr count
                    }
                }
            }
        }
        puts [format "grid: %d vias from %s to %s of %s" $count $net_name $pin [$inst getName]]
        if {$count == 0} {
            error "no strap of $net_name lies on a ring side of [$inst getName]"
        }
    }
}

# every supply shape and pin joined to the grid
foreach net {VPWR VGND} {
    check_power_grid -net $net
}

save_stage 3_pdn
