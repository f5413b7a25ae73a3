# Cells above u_band_ram1 (x = 30 to 400 um, y = 428 to 500 um) by kind, for the run records.
# Usage: DB=build/flow/5_cts.odb openroad -exit -no_init scripts/probes/cells_west.tcl
read_db $::env(DB)
set block [ord::get_db_block]
array set n {}
foreach inst [$block getInsts] {
  set m [$inst getMaster]
  if {[$m isBlock]} continue
  set b [$inst getBBox]
  set cx [expr {([$b xMin]+[$b xMax])/2000.0}]
  set cy [expr {([$b yMin]+[$b yMax])/2000.0}]
  if {$cx > 30 && $cx < 400 && $cy > 428 && $cy < 500} {
    set name [$inst getName]
    set mm [regsub {_[0-9]+$} [regsub {sky130_fd_sc_hd__} [$m getName] ""] ""]
    if {[string match *clkbuf* $mm] || [string match *clkinv* $mm] || [string match *dly* $mm]|| [string match *dlclkp* $mm]} {set k "clk:$mm"} elseif {[regexp {^(wire|max_length|split|rebuffer|hold|clock_repair|clkload|delay|place|input|output|net)} [regsub {.*/} $name ""] -> p]} {set k "new:$p"} else {set k "logic"}
    if {![info exists n($k)]} {set n($k) 0; set a($k) 0}
    incr n($k)
    set a($k) [expr {$a($k) + [$b getDX]*[$b getDY]/1e6}]
  }
}
foreach k [lsort [array names n]] {puts [format "R %-20s %5d %8.0f" $k $n($k) $a($k)]}
