# Antenna diodes per 250 um square, for the run records. Usage: DB=build/flow/6_grt.odb openroad -exit -no_init scripts/probes/diodes.tcl
read_db $::env(DB)
set block [ord::get_db_block]
array set n {}
set tot 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sky130_fd_sc_hd__diode_2"} continue
  incr tot
  set b [$inst getBBox]
  set k "[expr {[$b xMin]/250000}],[expr {[$b yMin]/250000}]"
  if {![info exists n($k)]} {set n($k) 0}
  incr n($k)
}
puts "D total $tot"
for {set y 4} {$y >= 0} {incr y -1} {set l "D y[expr $y*250]:"; for {set x 0} {$x < 10} {incr x} {append l [format " %4d" [expr {[info exists n($x,$y)] ? $n($x,$y) : 0}]]}; puts $l}
