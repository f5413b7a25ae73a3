# Clock buffers and inverters above u_band_ram1 (x = 30 to 400 um, y = 428 to 500 um), by the
# clock net they drive, for the run records. Usage: DB=build/flow/5_cts.odb openroad -exit -no_init scripts/probes/clock_buffers_west.tcl
read_db $::env(DB)
set block [ord::get_db_block]
array set n {}
foreach inst [$block getInsts] {
  set m [[$inst getMaster] getName]
  if {![string match *clkbuf* $m] && ![string match *clkinv* $m]} continue
  set b [$inst getBBox]
  set cx [expr {([$b xMin]+[$b xMax])/2000.0}]; set cy [expr {([$b yMin]+[$b yMax])/2000.0}]
  if {$cx > 30 && $cx < 400 && $cy > 428 && $cy < 500} {
    set out ""
    foreach it [$inst getITerms] { if {[$it isOutputSignal] && [$it getNet] ne "NULL"} {set out [[$it getNet] getName]} }
    regsub {^clknet_[0-9_]+(leaf_)?} $out "" root
    set k "$root [regsub {sky130_fd_sc_hd__} $m {}]"
    if {![info exists n($k)]} {set n($k) 0}
    incr n($k)
  }
}
foreach k [lsort [array names n]] {puts "C $n($k) $k"}
