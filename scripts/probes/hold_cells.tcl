# Hold cells per 250 um square and the pins they drive, for the run records.
# Usage: DB=<database after a hold repair> openroad -exit -no_init scripts/probes/hold_cells.tcl
read_db $::env(DB)
set block [ord::get_db_block]
array set n {}
set tot 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {(^|/)hold[0-9]+$} $name]} continue
  incr tot
  set b [$inst getBBox]
  set k "[expr {[$b xMin]/250000}],[expr {[$b yMin]/250000}]"
  if {![info exists n($k)]} {set n($k) 0}
  incr n($k)
  # what does it drive
  foreach it [$inst getITerms] { if {[$it isOutputSignal] && [$it getNet] ne "NULL"} { foreach l [[$it getNet] getITerms] { if {[$l isInputSignal]} { set p [[$l getMTerm] getName]; if {![info exists pin($p)]} {set pin($p) 0}; incr pin($p) } } } }
}
puts "H total $tot"
for {set y 4} {$y >= 0} {incr y -1} {set l "H y[expr $y*250]:"; for {set x 0} {$x < 10} {incr x} {append l [format " %4d" [expr {[info exists n($x,$y)] ? $n($x,$y) : 0}]]}; puts $l}
foreach p [lsort [array names pin]] {puts "H pin $p $pin($p)"}
