# Cells of each top-level unit (and the read rows of u_corr_seq): count, area, centre, and how
# many lie within 300 um of the west edge in the central band. Usage: DB=... openroad -exit -no_init scripts/probes/units.tcl
read_db $::env(DB)
set block [ord::get_db_block]
array set n {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  if {![regexp {^(u_[a-z_]+(/g_row\\\[[0-9]+\\\])?)} $name -> mod]} {set mod other}
  set b [$inst getBBox]
  set x [expr {([$b xMin]+[$b xMax])/2000.0}]; set y [expr {([$b yMin]+[$b yMax])/2000.0}]
  if {![info exists n($mod)]} {set n($mod) 0; set sx($mod) 0; set sy($mod) 0; set a($mod) 0; set w($mod) 0}
  incr n($mod); set sx($mod) [expr {$sx($mod)+$x}]; set sy($mod) [expr {$sy($mod)+$y}]
  set a($mod) [expr {$a($mod)+[$b getDX]*[$b getDY]/1e6}]
  if {$x < 300 && $y > 428 && $y < 826} {incr w($mod)}
}
foreach m [lsort [array names n]] {puts [format "M %-28s %6d cells %8.0f um2 centre %6.0f %6.0f  west-corner %5d" $m $n($m) $a($m) [expr $sx($m)/$n($m)] [expr $sy($m)/$n($m)] $w($m)]}
