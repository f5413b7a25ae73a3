First ECO attempt on the routed block
=====================================

``flow/eco.tcl`` (``make eco``) was run by hand at 6 threads on the detailed-route database of
the same flow as commit a3b5de8 (``build/flow/7_drt.odb`` of a 6-thread run, the same outline
and netlist). It was meant to clear the antenna and electrical misses of the first full sign-off
run. It did not finish and was stopped; no database was saved.

The first try extracted the parasitics in the ECO session itself. The router then stopped on
the wires that extraction leaves in memory::

   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(29.9, 388.29) end=(27.14, 388.62), layer met3 on net u_band_ram1/_02_

Extraction now runs in a session of its own (``flow/extract.tcl``) and the ECO reads its SPEF
files per corner. With those parasitics the ECO session read::

   eco: routed
   worst slack max -0.26
   worst slack min 0.01
   eco: 30 pins over their slew limit

It then gave each of the 62 tied macro pins a tie cell beside its macro, and the repairs added 3
buffers in 9 nets, 2 hold buffers and 4 resized cells::

   eco: 71 cells new or resized, 471 nets of 290 cells routed again

The incremental detailed route stopped three times on the reset pins of flops, each time after
about 15 minutes of pin access::

   [ERROR DRT-1231] Pin u_corr_seq/u_fetch/ahead_position\[11\]$_DFFE_PN0P_/RESET_B does not have access point
   [ERROR DRT-1231] Pin u_corr_seq/u_reference/words_left\[10\]$_DFFE_PN0P_/RESET_B does not have access point
   [ERROR DRT-1231] Pin u_column_fit/step\[0\]$_DFFE_PN0P_/RESET_B does not have access point

The script routes the net of such a pin again and retries, but each retry found another pin, and
the run was stopped before its fourth route. All three pins are on the reset distribution; why
their access points were lost is not traced yet. The antenna, slew and capacitance misses stay
open in signoff/pending.
