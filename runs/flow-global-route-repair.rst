Global route repair and the first sign-off dry run
==================================================

The first detailed route of the global-route database of commit 5b5518c (``make route``, 8
threads) was stopped by the end of its session in the second iteration::

   [INFO DRT-0199]   Number of violations = 39121.
   Short                0     25  21096     41   1385   2337      1     94

That database also left 542 pins over the 0.75 ns slew limit. The worst were SRAM address pins
at 2.6 ns behind a ``buf_4`` whose net had 0.43 pF of wire, and diodes on nets that the hold and
antenna repairs had rerouted after the only wire repair of the stage.

Met1 capacity
-------------

With 21,096 met1 shorts in the first pass, global route was run with adjustments of 0.6 on met1
and 0.4 on met2 (0.45 and 0.35 before). It still had overflow after 19 of its 50 extra iterations
and was stopped; the log is not kept. The adjustments went back to 0.45, 0.35, 0.1 and 0.1, which
reach no overflow without extra iterations.

Second repair
-------------

``flow/global_route.tcl`` now repairs slew and capacitance again after the antenna repair, routes
the change incrementally, repairs hold once more and repeats the antenna repair.

.. list-table::
   :header-rows: 1

   * - global route
     - pins over the slew limit
     - setup WNS, TNS (ns)
     - hold WNS (ns)
     - area (um2)
   * - one repair (commit 5b5518c)
     - 542
     - +0.29, 0
     - -0.07
     - 2,506,059
   * - second repair (commit 025be67)
     - 84
     - -1.06, -1.06
     - +0.05
     - 2,507,629

The 84 pins left are SRAM address, mask and data pins on long routes (worst 1.66 ns at
``u_fit_ram`` ``addr0[6]``) and the leaf buffers of one clock-gate branch
(``u_blend/corr_gclk``, up to 1.59 ns), which the wire repair does not touch. Five SRAM output
pins drive more than their 0.03 pF limit (up to 0.10 pF). The one setup miss is ``scan_en`` to the
SCE pin of a clock gate, 0.4 ns of it from a hold buffer that the flow SDC's zero minimum input
delay on the free scan enable called for. Sign-off holds ``scan_en`` at 0 in ``func`` and times it
at 40 ns in ``shift``, so this path is not a sign-off path in either mode.

Sign-off dry run
----------------

Before the routed database existed, ``signoff run`` was pointed by a scratch configuration (not
committed) at the earlier global-route database, filled, and a GDS streamed from it, to find the
faults that do not need routing:

.. list-table::
   :header-rows: 1

   * - check
     - result on the unrouted database
   * - crossings
     - failed first: 120 crossings with no entry; passed with the four ``[[crossing]]`` entries
   * - structure
     - failed: ``scan_out[0]`` had two drivers
   * - equiv, rtl, gatesim
     - passed (gatesim 24 of 24 runs, 1,007 s; rtl with 18 of 23,521 points on random cycles)
   * - grid, placement, macros, size
     - passed
   * - sdc, constrained, exceptions
     - could not run: no routed net to extract

The two drivers came from the scan stitch. Synthesis ties all eight scan outputs to one net named
``scan_out[0]``; the stitch moved each port to a new net and left the tie cell on the old one,
which kept the port's name in the written netlist. The stitch now renames that net while other
ports remain on it, and removes it with its tie after the last chain. The fix was checked by
running the stitch after port buffering on the power-grid database: every ``scan_out`` port is on
its ``scan_out_port`` net and no ``scan_out[0]`` driver is left in the written netlist.
