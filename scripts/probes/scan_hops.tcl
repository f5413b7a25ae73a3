# Hold cells that drive a scan-data pin, and whether the scan hop they sit on joins flops of
# the same clock branch (each flop clock traced back through buffers, inverters and delay
# cells to a clock gate or the clk root); then all scan hops, for the run records.
# Usage: DB=<database after a hold repair> openroad -exit -no_init scripts/probes/scan_hops.tcl
read_db $::env(DB)
set block [ord::get_db_block]
# clock root of a flop: follow the CLK net's driver back through clock buffers/inverters/delay cells
proc clock_root {inst} {
  set it [$inst findITerm CLK]
  if {$it eq "NULL"} { return "?" }
  set net [$it getNet]
  for {set i 0} {$i < 40} {incr i} {
    if {$net eq "NULL"} { return "?" }
    set drv ""
    foreach t [$net getITerms] { if {[$t isOutputSignal]} { set drv $t } }
    if {$drv eq ""} { return [$net getName] }
    set d [$drv getInst]; set m [[$d getMaster] getName]
    if {[regexp {clkbuf|clkinv|buf_|inv_|dly|clkdlybuf} $m]} {
      set a [$d findITerm A]
      set net [$a getNet]
      continue
    }
    return "[$d getName]:$m"
  }
  return "?"
}
proc launch_of {net} {
  for {set i 0} {$i < 20} {incr i} {
    set drv ""
    foreach t [$net getITerms] { if {[$t isOutputSignal]} { set drv $t } }
    if {$drv eq ""} { return "" }
    set d [$drv getInst]
    if {[regexp {^(.*/)?hold[0-9]+$} [$d getName]]} { set net [[$d findITerm A] getNet]; continue }
    return $d
  }
  return ""
}
set same 0; set diff 0; set unk 0
array set pair {}
foreach inst [$block getInsts] {
  if {![regexp {(^|/)hold[0-9]+$} [$inst getName]]} continue
  set out ""
  foreach t [$inst getITerms] { if {[$t isOutputSignal]} { set out [$t getNet] } }
  if {$out eq "" || $out eq "NULL"} continue
  foreach l [$out getITerms] {
    if {[[$l getMTerm] getName] ne "SCD"} continue
    set cap [$l getInst]
    set lau [launch_of [[$inst findITerm A] getNet]]
    if {$lau eq ""} { incr unk; continue }
    set rc [clock_root $cap]; set rl [clock_root $lau]
    if {$rc eq $rl} { incr same } else { incr diff; set k "$rl -> $rc"; if {![info exists pair($k)]} {set pair($k) 0}; incr pair($k) }
  }
}
puts "S same-root $same different-root $diff unknown $unk"
set pl {}; foreach k [lsort [array names pair]] { lappend pl [list $pair($k) $k] }
foreach e [lrange [lsort -integer -decreasing -index 0 $pl] 0 15] { puts "S [lindex $e 0] [lindex $e 1]" }
set hs 0; set hd 0
foreach inst [$block getInsts] {
  set scd [$inst findITerm SCD]
  if {$scd eq "NULL" || [$scd getNet] eq "NULL"} continue
  set lau [launch_of [$scd getNet]]
  if {$lau eq "" || [$lau findITerm CLK] eq "NULL"} continue
  if {[clock_root $lau] eq [clock_root $inst]} {incr hs} else {incr hd}
}
puts "S scan hops: same branch $hs, across branches $hd"
