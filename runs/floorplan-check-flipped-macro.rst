Floorplan check on a flipped macro
==================================

``scripts/check_floorplan.tcl`` holds the placed design to the floorplan and scan targets. To show
that it catches a wrong floorplan, it was run on a copy of the globally placed database
(``build/flow/check_flipped.odb``) in which ``u_line_ram1`` of the south row was set from MX to R0
at the same outline, so that its port 0 data pins face the south core edge instead of the
central band. The copy was written in an openroad session with ``setOrient R0`` and the same lower
left corner; nothing else changed.

::

   CHECK_ODB=build/flow/check_flipped.odb openroad -exit -no_init scripts/check_floorplan.tcl

The check exits with status 1::

   FAIL macro u_line_ram1: south row, R0, 26.46 um from the core edge, top edge 483.80 um
   floorplan check: 1 failed

On the unchanged databases of the same run it passes, after global placement (where it notes 337
cells that global placement left over a macro halo, for the legaliser to move) and after detailed
placement (no legalised cell inside a halo)::

   PASS utilization: 44.82% at the start of placement (491937 um2 over 1097627 um2), target 45% +- 1
   PASS keep-out cells: 0 legalised cells inside a macro halo
   PASS scan chain 7: 205 flops on ring_clk, reaches scan_out[7]
   floorplan check: all passed

The utilization tolerance is one percentage point: the outline is computed from the netlist on
each run, and the tap estimate used for it (1.6% of the free area) is the only approximation, which
put the result at 44.8%.
