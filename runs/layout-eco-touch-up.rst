ECO repairs on the extracted wires
==================================

The misses
----------

A ``make signoff`` run of commit 59e77da ended ``SIGNOFF FAIL`` on the slew of 148 pins at ss
(the worst ``ANTENNA_1224/DIODE`` and ``ANTENNA_2515/DIODE``, 1.665 ns against 0.75), the
capacitance of ``fanout14906/X`` (90.91 fF against 81.49), 19 hold misses at ff (-0.018 ns,
``u_resampler/accept_read[2]`` to the scan input of ``u_resampler/read_col[1]``), clock-pin slew
at tt at six pins (167.54 ps against 150, ``u_ref_ram/p0_wdata_q[26]``), and on the record against
runs/signoff.csv of the run of f999965 (cell area, excepted endpoints, setup slack).

The run below repeats that layout up to the detailed route, at 12 threads, and reads those
misses before any ECO. The global-route stage ends with 186 pins over the slew limit on its own
estimate, the worst exactly those pins::

   ANTENNA_1224/DIODE                      0.75    1.62   -0.87 (VIOLATED)
   ANTENNA_2515/DIODE                      0.75    1.62   -0.87 (VIOLATED)
   fanout14905/A                           0.75    1.62   -0.87 (VIOLATED)
   fanout14906/X                           0.75    1.62   -0.87 (VIOLATED)

``fanout14906`` is a ``buf_1`` in a chain of fanout buffers that the stage's second wire repair
built on the net of the input ``ring_in_data[6]`` (``input20``, ``place13775``, then
``fanout14906``, ``fanout14905`` and on). Each buffer of the chain drives the next and 8 to 15
antenna diodes of the net, spread over up to 152 um (``net14906``: 152.5 by 35.4 um), so a
``buf_1`` carries the wire of a diode row. The wire repair judges such a net by its own estimate:
on the stage's database with the placement estimate it sized ``fanout14906`` to ``buf_2`` only
(0.945 to 0.395 ns by that estimate). The ECO's extraction of the detailed route read the same
count, 148 pins over the slew limit, and hold -0.02 ns (total -0.13) at ff.

Register clock pins are held to 0.3 ns at ss by the global-route stage's clock repair, which at
the 1.53 ratio of ``clkbuf_16``'s slews at ss and tt allows about 196 ps at tt against sign-off's
150 ps.

ECO changes
-----------

Commits fefffef, edb3d68, 13e9564, 9664424 and bbc1977 (``flow/eco.tcl``):

- The wire repair is followed by sizing up the driver of every pin still over its slew,
  capacitance or fanout limit on the extracted wires, to the strongest cell of its function up to
  drive 8, and a further wire repair.
- Register clock leaves with pins over 0.22 ns at ss get a ``clkbuf_16`` driver, or, behind a
  ``clkbuf_16`` or a clock gate, a ``clkbuf_16`` of their own at those pins.
- Each hold endpoint that ``repair_timing`` leaves (RSZ-0064) gets a ``dlygate4sd3_1`` at the pin
  where setup has 2 ns of room.
- After the route, up to two touch-up passes repair, on the route's own extraction, the pins over
  a limit, the hold misses and the clock pins over 0.22 ns. Only the changed cells and the cells
  in the 15 um by 3-row bins round them move, only their nets lose their wires, and the global
  and detailed routes are incremental, with the antenna rounds after them. A pass is kept only
  when its own extraction shows fewer misses and setup no worse; otherwise the database before it
  stands and the passes end. The passes run in the session of the route, whose pin access they
  share: the incremental route of the changed nets on a routed database read back stopped on pins
  without an access point in every run (DRT-1231, runs/eco-first-attempt.rst).
- The route before the passes is that of commit d620638 again (below): the global-route guides of
  unchanged nets are kept, the changed nets are routed globally in the router's incremental mode,
  and every wire is laid again from the guides.

``ECO_ROUNDS`` is 1 by default (route.mk), since the touch-up passes follow the round's own route.

The passes were tried on a routed copy of the flow's ``gcd`` example (96% utilization), with
tightened limits to make misses: a pass took 64 pins over the slew limit to 5 and was kept, and a
pass whose legalisation failed (DPL-0036, the block being full) was not kept and left the
database before it. On that block a padded legalisation of 27 cells failed where the same cells
went in without padding, so the passes legalise without it, as the global-route stage does. A
fresh session on that routed block, with no route before it, also routed a pass cleanly.

Whole-route ECO of commit 9664424 (stopped)
-------------------------------------------

The first ECO of this run was the form of commit 021d969 with the changes above: cells within the
bins round each new or resized cell free to move aside, and the whole design routed globally
again before the detailed route. Its repair, on the extraction of the detailed route (setup +1.16
ns, hold -0.02 ns, total -0.13, 148 pins over the slew limit):

- wire repair: 14 cells resized, 0 pins over the slew limit after it by the timer, none left to
  size up;
- 11 clock leaves with register pins over 0.22 ns at ss;
- 175 hold buffers for 187 endpoints, no endpoint left for a delay cell;
- 202 new or resized cells, 7,959 cells free to move aside, 27 of the 202 put over 20 um from
  where the repair left them (farthest 253.9 um), 816 unchanged cells moved; 1,018 cells on 2,024
  nets changed.

The whole global route (56 s, 46.85% of the resources) had no overflow. Its detailed route, from
05:51 UTC, stood at 56,932, 39,170, 37,574, 13,682, 4,086, 1,906, 1,067, 812, 573, 427, 287,
195, 181, 181, 144, 124, 119, 292, 101, 68, 57, 31, 31, 31 and 31 violations after iterations 0
to 24. The first rip-up round took 19 nets again and stood at 181, 142 and then 112 violations
from its third iteration on. An ECO that ends with violations is not kept, and the detailed
route's database, with its 148 pins over the slew limit, would have gone on to sign-off, as in
the sign-off run of 59e77da above. The stage was stopped at 06:52 UTC for the form below; the
main detailed route of the same layout reached none only after its 29th iteration.

The run
-------

``THREADS=12 SIGNOFF_RECORD=1 make signoff THREADS=12 ECO_ROUNDS=1`` in a clean clone of commit
59e77da from an empty build folder, started 03:29 UTC on 2026-12-27; the clone was pulled to
9664424 before its ECO stage and, after the stop above, to bbc1977, and ``SIGNOFF_RECORD=1 make
signoff THREADS=12`` went on from there, every stage up to the detailed route reused by content
hash (the files of those stages are the same at all three commits).

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - figures
   * - synthesis
     - 46 s
     - 2,390,333 um2 with the macros, as in the run of 3bba1f5
   * - global placement, detailed placement, clock tree
     - 270, 68 and 220 s
     - as in the run of 3bba1f5 (runs/layout-short-growth.rst)
   * - global-route stage
     - 1,095 s
     - no overflow on any whole route (45.97% to 46.10% of the resources at the last two), 186
       pins over the slew limit after the last wire repair, setup +0.32 ns, hold -0.03 ns
       (total -0.60)
   * - detailed route
     - 6,341 s
     - 56,274, 38,908, 37,338, 13,511 and 4,361 violations after iterations 0 to 4, 3 after the
       21st to 26th, none after the 29th; antenna check 152 nets, route again to none; 10, route
       again to none; 2,447,862 um of wire, 560,314 vias; on the stage's extraction (slow rules)
       setup +1.16 ns, hold -0.06 ns (total -1.16)

The stages up to the global route repeat the figures of the run of 3bba1f5 on the day before,
also at 12 threads, and took about half the time on this machine.

ECO of commit bbc1977
---------------------

The repair repeated that of the whole-route form line for line (148 pins over the slew limit to
none by the timer after 14 resized cells, 11 clock leaves, 175 hold buffers, 202 new or resized
cells). With the other cells held, legalisation changed only those 202 cells, on 408 nets; 68 of
them were guided over their pins' gcells and 7 kept the incremental route's guides beside a
macro, and every wire was laid again from the guides. The detailed route, from 06:55 UTC:

.. list-table::
   :header-rows: 1

   * - iterations
     - violations
   * - 0 to 4
     - 59,063, 41,567, 39,656, 13,754, 4,100
   * - 5 to 13
     - 1,957, 1,227, 956, 842, 738, 479, 350, 209, 173
   * - 14 to 24
     - 124, 124, 124, 124, 112, 99, 90, 88, 88, 88, 88

The 88 left (69 shorts, 19 spacing) lie at x 1,554 to 1,588 um, y 750 to 758 um, on nets of
``u_blend`` (131 of the named sources) and ``u_ring/u_packet`` (27), a few um south of
``u_line_ram0``; the shorts of the whole-route form after its 24th iteration were in the same
place (``u_blend/_1807_`` with ``_1814_`` at (1568.3, 757.3) um). The first rip-up round took 44
nets again: 383, 274, 291 violations after its first iterations, 100 after its 22nd to 24th. The
second took 51 nets: 462, 322, 362 and 360 after its first iterations, 170 after its 16th. The
stage ended at 08:31 UTC (5,872 s) with ``eco: NOT KEPT, 105 routing violations left; the routed
database before the ECO stands``, so no touch-up pass ran. The round choice read that database
(``7_eco``, the detailed route's): 149 pins over their slew or capacitance limits, worst slew
1.220 ns over its limit and capacitance 0.116 pF over, setup +1.157 ns, hold -0.018 ns, the
figures of the sign-off run of 59e77da. Fill (19 s) and GDS (14 s) followed.

Sign-off and own checks of that database
----------------------------------------

``signoff run signoff/dunkeld_sse.toml -j 12 --record`` (the sign-off step of ``make signoff``,
1,210 s) on the filled detailed-route database ended ``SIGNOFF FAIL dunkeld_sse (not signed off):
26 passed; failed: slack, clocks, electrical``, item for item the misses of the sign-off run of
59e77da:

.. list-table::
   :header-rows: 1

   * - check
     - item
     - reading
   * - electrical
     - slew, ss and tt, func and shift
     - 148 pins at ss, 27 at tt; ``ANTENNA_1224/DIODE`` and ``ANTENNA_2515/DIODE`` 1.665 ns at ss,
       0.9554 ns at tt (at most 0.75)
   * - electrical
     - capacitance, ss, func and shift
     - ``fanout14906/X`` 90.91 fF (at most 81.49)
   * - slack
     - hold, ff, func and shift
     - -0.018205 ns, ``u_resampler/accept_read[2]`` to ``u_resampler/read_col[1]`` SCD; 19 of
       16,561 endpoints
   * - clocks
     - clock-pin slew, tt, func and shift
     - 167.54 ps (at most 150) at ``u_ref_ram/p0_wdata_q[26]``; 6 of 8,147 pins

Setup +1.045 ns, power 115.97 mW, 2,447,862 um of wire, cell area 582,537 um2, 68,143 synthesized
cells, 4,230 excepted endpoints; DRC, LVS, antenna, equivalence, gate-level simulation, IR drop
and the other checks passed. ``--record`` wrote these figures to runs/signoff.csv, which held
those of the run of f999965 (RTL before the flow-control mends). The clone stood at bbc1977, so
its signoff/pending had none of the rows that list these misses now.

The own clock report on the filled database fails at ss: the ``clk`` port registers lie 0.312 ns
from the mean of all registers (limit 0.300; 7 of 96, the worst ``u_out_fifo/read_ptr[0]``),
while their own skew (0.214 ns, limit 0.3) and the macros' (0.247 ns, limit 0.5) pass and every
``ff`` and ``ring_clk`` item passes. The floorplan check, four-state simulation, scan shift and
the views (529 s) pass. The flow correlation fails on the unit capacitance of met1 (-8.2%) and
the unit capacitance and resistance of met3 (-5.7%, -5.1%) against the extraction, the cause
listed in signoff/pending, and every stage margin holds (placement 1.050, clock tree 0.893,
global route -0.141, ECO 0.000 ns against 2.0, 1.5, 0.3 and 0.1). ``make signoff``: 7,429 s from
the restart, 5 steps passed, 3 failed (clocks, signoff, correlation).

What was not run or is open
---------------------------

- Neither ECO form routed clean on this layout: 31 and 88 violations after 24 iterations, and the
  rip-up rounds of the guides form left 105. Where the ECO's route converges, the touch-up passes
  and a sign-off run of their database are the next step; the place of the violations
  (``u_blend`` south of ``u_line_ram0``) was not read further.
- The touch-up passes and the driver sizing have run only on the trial block. On this layout the
  driver sizing found no pin left over a limit by the timer after the wire repair, which resized
  14 cells on the extracted wires (which ones was not read); whether the route keeps those nets
  within their limits is not known without an extraction after the ECO.
- The sign-off misses of 59e77da stay listed in signoff/pending with that run's figures.
