# Cell area over placement area in 50 um squares at the west end of the central band
# (x = 0 to 400 um, y = 350 to 700 um), for the run records. Environment: DB, the database.
# Usage: DB=build/flow/5_cts.odb openroad -exit -no_init scripts/probes/density_west.tcl
read_db $::env(DB)
set block [ord::get_db_block]
set t 50000
array set area {}
foreach inst [$block getInsts] {
  set m [$inst getMaster]
  if {[$m isBlock]} continue
  set b [$inst getBBox]
  set cx [expr {([$b xMin]+[$b xMax])/2/$t}]
  set cy [expr {([$b yMin]+[$b yMax])/2/$t}]
  if {$cx < 8 && $cy >= 7 && $cy < 14} {
    set k "$cx,$cy"
    if {![info exists area($k)]} {set area($k) 0}
    set area($k) [expr {$area($k) + [$b getDX]*1.0*[$b getDY]}]
  }
}
for {set cy 13} {$cy >= 7} {incr cy -1} {
  set l [format "y%4d:" [expr $cy*50]]
  for {set cx 0} {$cx < 8} {incr cx} {
    set k "$cx,$cy"
    set v [expr {[info exists area($k)] ? $area($k)/(1.0*$t*$t) : 0}]
    append l [format " %4.2f" $v]
  }
  puts $l
}
