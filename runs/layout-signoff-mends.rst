Layout of the mended RTL: SIGNOFF FAIL of b519119, ECO trials, runs of 1177ae0 and 4e8e664
==========================================================================================

``THREADS=14 SIGNOFF_RECORD=1 make signoff THREADS=14`` in a clean clone of commit b519119 (the
RTL, constraints and flow of 2637d9a and 9352461) beside the locked limits, from an empty build
folder on a new machine, started 2026-12-25 08:58 UTC. Its ECO round 1 failed in its route and
the run was stopped there (below); after commit d620638 mended the ECO's guides, the same
command ran on in the same clone pulled to d620638, with every stage up to the detailed route
reused by content hash, and it was completed in a clone of 56f5bbf on the same build folder.
The sections after it record three trials of ECO mends on its detailed route and two runs of the
later RTL, both stopped.

Stages up to the detailed route
-------------------------------

Times from the make log (``built in``):

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - figures from the stage logs
   * - synthesis, floorplan, scan, power grid
     - 51, 17, 3, 6 s
     - 7,893 scan flops; starting utilization 45.9% with the taps
   * - global and detailed placement
     - 223, 52 s
     -
   * - clock tree
     - 190 s
     - setup +1.54 ns, hold +0.04 ns after its repair, as in the run of 40e0d6a
   * - global route
     - 1,426 s
     - no overflow in any whole route (first 41.54% of the resources, last 44.22%); 125 pins
       over the slew limit after the last wire repair; setup +0.31 ns, hold -0.06 ns (total
       -0.73) at the stage's end: the figures of trial H1 and of the run of 2637d9a
   * - detailed route
     - 4,243 s
     - violations after iterations 0 to 14: 50,777, 35,605, 33,818, 10,308, 2,513, 882, 437,
       166, 122, 104, 35, 12, 4, 4, 0 (the trial of H1's database read the same); antenna check
       258 violations, route again to 0; 15, route again to 0; 2, route again to 0; 1 net left
       in the stage's antenna report (``u_ring/u_packet/out_byte[0]``, met2); 2,352,357 um of
       wire, 536,831 vias; on the stage's extraction setup +0.98 ns, hold -0.08 ns (total -2.02)

This is the first detailed route of the mended RTL. Synthesis to the clock tree repeated the
figures of the run of 40e0d6a, and the global route those of trial H1, from an empty build
folder.

ECO round 1 at commit b519119: stopped in its route
---------------------------------------------------

On its own extraction of the detailed-route database: setup +0.98 ns, hold -0.04 ns (total
-0.59), 127 pins over the slew limit, the worst at ``u_ring/u_packet/_637_/Y`` (2.23 ns) and
the antenna diodes on its net. The wire repair took them to 10 (10 after each later pass); 277
hold buffers (283 endpoints); 3 macro pins tied beside their macro; 298 new or resized cells
legalised on 600 nets; every routed net (71,721) routed again from the guides, and 87 of the
600 changed nets guided over their pins' gcells, one more on every side.

The route ended its 24 iterations with 98 violations (76 shorts, 22 spacing), 97 of them on
three of those re-guided nets: ``net13396`` and ``net13392`` (driven by ``place13396`` and
``place13392``, ``buf_6`` cells in the die's north row at x 1,258 to 1,267 um, to ``clkbuf_2``
fanout buffers and 11 and 13 antenna diodes at y 742 to 764 um) and ``net14428`` (from
``wire14428`` at (1263, 968) um to two fanout buffers at y 753 to 764 um). Their pins lie on
both sides of ``u_line_ram0`` (1275.1 to 1730.4 um by 775.6 to 1222.1 um), so the box of their
pins' gcells covers the macro, and guides over that box led the router across the macro: the
shorts are to ``u_line_ram0/u_macro`` on met1 to met3 and to VPWR on met3 along the macro's
south face (y 776 to 783 um, x 1,440 to 1,481 um). The rip-up round routed 5 nets again: 362
violations after its first iteration and 281 after its tenth, at 12:16 UTC, when the run was
stopped.

Commit d620638: a changed net whose pin box overlaps a macro keeps the global route's guides
(which go round the macro), and a round after one that was not kept copies its input and ends,
since it would repeat that round step for step (rounds 2 and 3 of the run of fb98bf2).

ECO round 1 at commit d620638
-----------------------------

The repairs repeated those above line for line up to the route; 64 of the 600 changed nets were
guided over their pins' gcells and 23 kept their guides because their box overlaps a macro.
The route reached no violations at its 16th iteration (54,311, 37,826, 34,895, 10,691, 2,893,
1,272, 816, 517, 364, 240, 162, 124, 29, 20, 20, 20, 0); the antenna check found 129
violations (68 nets), route again to 0; 10, route again to 0; then 0 antenna nets. The round was
kept and saved its database at 13:37 UTC, 79 minutes after the stage started. On its own
extraction after the route: setup +1.04 ns, hold -0.00 ns (total -0.00), 128 pins over the slew
limit at ss.

Those 128 pins, read in round 2's report of the same extraction: the worst are at the west end,
``u_band_ram1`` ``din0[12]`` (3.33 ns; its register ``p0_wdata_q[12]`` carries 0.17 pF against
0.10 and drives the hold buffer ``hold14957``), ``din0[14]`` (1.97 ns), ``din0[15]`` (1.68
ns), the scan-enable pins (``SCE``) of ``u_band_ram1``'s and ``u_corr_seq``'s registers beside it
(1.62 to 1.67 ns) and the output of the buffer ``place13089`` (1.62 ns, 0.38 pF against 0.35),
then ``u_corr_seq/u_reference`` (1.84 ns) and ``u_ring/u_packet`` (0.86 to 1.05 ns); 80 of the
128 are antenna diodes on such nets.

ECO rounds 2 and 3, fill and sign-off at commit d620638
-------------------------------------------------------

The session of the run ended during round 2. In the next session the same command ran again in
a new clone of 56f5bbf (flow as at d620638) on the same build folder, which the machine had
kept, so every stage up to round 1 was reused by content hash; round 2 started again at 14:23
UTC.

Round 2's wire repair took the 128 pins to 15 on its estimate and left 15 after every later
pass (8 slew and 1 capacitance misses that ``repair_design`` worked on and did not change); 39
hold buffers; 56 cells new, resized or moved on 119 nets, every net routed again. The route
left 3 violations after its 24 iterations, met1 shorts of ``u_corr_seq/g_row[1].u_row/net8580``
with the clock leaf ``clknet_2_0__leaf_u_corr_seq/g_row[1].u_row/g_ahead[1].word_clk`` at
(181.9, 466.6) um and of ``u_corr_seq/g_row[0].u_row/_0082_`` with
``u_corr_seq/g_row[1].u_row/net8583`` at (200.7, 490.4) um. Both rip-up rounds left them (4
violations after the second, a met2 short of ``chain[46]`` with ``net13109`` added), so the
round was not kept; round 3 copied its input and ended, and the round choice took round 1's
database (all three rounds read 132 pins over a slew or capacitance limit, setup +1.044 ns, hold
-0.002 ns). Round 2 took 4,757 s; the make log's stage times are in build/signoff.

``make signoff`` then ran fill and GDS, and the sign-off run beside the own checks, the first
full run of that arrangement (commit a6d967f): flow 4,900 s from the restart, sign-off 1,220 s,
``make signoff`` 6,347 s in all; the background sign-off step left its status and output as
designed.

Sign-off, ``signoff run signoff/dunkeld_sse.toml -j 14`` on the ECO round-1 database, filled:
``SIGNOFF FAIL dunkeld_sse (not signed off): 26 passed; failed: slack, clocks, electrical``.

.. list-table::
   :header-rows: 1

   * - check
     - item
     - reading
   * - slack
     - hold, func and shift, ff
     - -0.002484 ns, ``u_corr_seq/g_row[1].u_row/chain[55]`` to
       ``u_band_ram1/p0_wdata_q[15]`` SCD; 1 of 16,053 endpoints
   * - clocks
     - clock-pin slew, func and shift, tt
     - 297 ps (at most 150) at ``u_band_ram1/p0_wdata_q[17]`` CLK; 13 of 7,893 pins
   * - electrical
     - slew, ss
     - 128 pins; ``u_band_ram1/u_macro/din0[12]`` 3.329 ns, ``hold14957/A`` 2.504 ns (at
       most 0.75)
   * - electrical
     - slew, tt and ff
     - 47 and 4 pins, the same two worst
   * - electrical
     - capacitance, ss
     - 3 pins; ``u_band_ram1/p0_wdata_q[12]`` Q 171.3 fF (at most 102.5),
       ``u_corr_seq/u_reference/_1183_/Y`` 107.2 fF (at most 86.07)
   * - electrical
     - capacitance, tt
     - 1 pin, ``u_band_ram1/u_macro/dout0[2]`` 30.38 fF (at most 27.56)

Every other check passed, DRC, LVS, antenna, equivalence, gate-level simulation, power (115.06
mW) and IR drop among them; setup +0.9965 ns. The own checks: floorplan, four-state, scan shift
and views pass; the clock report fails at ss on the port registers' skew (0.518 ns from their
mean at ``u_line_ram1/g_read1.rdata_q[0]``, limit 0.300; 2 of 96); the flow correlation fails
on met1's capacitance (set-up 7.6% below the extraction; met2 to met4 within 5%), and every
stage margin holds.

Cause, read on the databases of the detailed route and of round 1 and on their extractions. The
misses sit on nets that round 1 changed and routed far round, not on nets that the detailed
route left long: ``clknet_leaf_2_clk_regs`` went from 34 to 227 fF, the scan enable
``net13089`` from 43 to 330 fF, ``u_band_ram1/p0_wdata_q[12]`` from 9 to 163 fF, ``[14]`` to
``[16]`` by 44 to 63 fF, ``net14428`` from 101 to 202 fF. Two causes:

- Legalisation with every unchanged cell held. The repair sized
  ``u_band_ram1/g_read0.rdata_q[2]`` up, and legalisation put it 106 um north of its place, out
  of the full rows above ``u_band_ram1``; every net on it changed, the clock leaf and the scan
  enable among them. Of the 298 new or resized cells, 101 were legalised over 20 um from where
  the repair had put them (``hold14957`` 94 um from its sink).
- Guides of changed nets. A changed clock net, and a changed signal net whose box of pin gcells
  overlaps a macro, kept the incremental global route's guides, which went far round the full
  region (``u_band_ram1/p0_wdata_q[16]``: pins 12 x 99 um, guides 200 x 407 um; the clock leaf,
  pins 65 x 106 um, guides 242 x 297 um). 23 nets kept such guides beside macros.

Rounds 2 and 3 cannot mend this: each routes every net again and recreates misses of the same
kind (round 2's own route failed on met1 shorts in the same region).

ECO mends and their trials on the detailed-route database of b519119
--------------------------------------------------------------------

Each trial ran ``flow/eco.tcl`` as round 1 (``ECO_ROUND=1``, 14 threads) on the detailed-route
database of the run above, in a build folder of its own, beside other runs on the same machine.

A probe of the legalisation alone, on the same repairs (298 new or resized cells), compared the
distance from where the repair left each cell to where legalisation put it:

.. list-table::
   :header-rows: 1

   * - cells free to move aside
     - cells over 20 um away
     - farthest
     - all distances
     - unchanged cells moved
   * - none (the ECO of d620638)
     - 101
     - 107.9 um
     - 6,349 um
     - 0
   * - within 15 um and 3 rows of each new or resized cell
     - 12
     - 65.4 um
     - 2,023 um
     - 1,131
   * - within 30 um and 6 rows, or 50 um and 10 rows
     - 11
     - 68.1 um
     - 1,933 um
     - 1,592 and 1,744

The farthest are the three tie cells placed at macro pins, which have no row within the macro.

Trial 1 (commit 749c719): the cells in the bins of 15 um by 3 rows round every new or resized
cell free to move (10,094 freed, 1,437 moved), changed nets whose pins stay on their routed
guides at pins given those guides back (918 of 3,305 changed nets), and changed signal nets
whose box overlaps one macro guided beside it (134; 3 kept the incremental guides). The route
stood at 61,692, 42,752, 39,664, 15,724, 8,016, 6,451, 5,813, 5,464 and 5,073 violations after
iterations 0 to 8, where round 1 of d620638 had 364 after its 8th iteration, and it was stopped
there: freeing every neighbour made 1,735 changed cells of 298 and left about 1,870 changed nets
on the incremental route's guides. Its violations were not read.

Trial 2 (commit a0372ea): legalisation as in the ECO of d620638 first, then only the cells put
over 10 um from where the repair left them (184) went back there and were legalised again with
the cells near that place free to move; the guides as in trial 1. That freed 5,740 cells and
changed 1,503 cells on 2,842 nets, as much churn as trial 1, and it was stopped before its route
had reported.

Trial 3 (a0372ea without the second legalisation, so the placement of d620638): 298 cells on
600 nets as in d620638's round 1; 47 changed nets given their routed guides back, 81 guided over
their pins' gcells (22 of them beside a macro), 1 keeping the incremental guides. The route:

.. list-table::
   :header-rows: 1

   * - iterations
     - round 1 of d620638
     - trial 3
   * - 0 to 4
     - 54,311, 37,826, 34,895, 10,691, 2,893
     - 54,905, 38,354, 35,324, 11,102, 3,559
   * - 5 to 9
     - 1,272, 816, 517, 364, 240
     - 1,639, 964, 778, 635, 514
   * - 10 to 16
     - 162, 124, 29, 20, 20, 20, 0
     - 249, 185, 156, 150, 150, 114, 100
   * - 17 to 24
     - (ended at 16)
     - 683, 101, 86, 28, 22, 22, 22, 22

The 22 left are 18 met1 shorts and 4 metal spacing violations between neighbouring nets, all but
two at the west end of the central band (x 182 to 241 um, y 496 to 523 um: nets of
``u_corr_array/g_lane[5]`` and ``u_corr_seq/g_row[1]``, ``window[74]``, ``window[98]``,
``pass_column[3]``), and two ``u_stream`` nets shorted to VPWR at (1285, 470) um. The first
rip-up round, which since commit 50e7bc6 also moves unchanged cells under a violation (13 cells,
51 nets), stood at 893, 718, 602, 474 and 422 violations after its first five iterations, and the
trial was stopped at 19:07 UTC. Which of the restored guides, the guides beside macros or the
rip-up led there was not isolated.

Outcome: no ECO variant here routed as cleanly as d620638's, so ``flow/eco.tcl`` is back at its
d620638 form, which routes round 1 clean and leaves the misses that the sign-off run found. The
reading of those misses stands (legalisation far from the repair's place, incremental guides of
changed clock nets and of nets beside macros); a mend that routes has still to be found.

Run of commit 1177ae0: stopped in its detailed route
----------------------------------------------------

``THREADS=14 SIGNOFF_RECORD=1 make signoff THREADS=14`` in a clean clone of 1177ae0 (the rule-3
release and the first rule for searches dropped at a fall) from an empty build folder, started
16:24 UTC. Synthesis 67 s, global placement 522 s, clock tree 207 s (setup +1.32 ns, hold +0.02
ns after its repair), global route 1,322 s with no overflow in any whole route. The global-route
stage ended with setup -5.61 ns and hold -4.63 ns (total -278.76) and 399 pins over the slew
limit after its last wire repair, where the run of b519119 had +0.31 and -0.06 ns:

.. code-block:: text

        2    0.144    2.256    2.109    4.535 ^ u_blend/u_slot3_gate/clock_delay13788/X (sky130_fd_sc_hd__clkdlybuf4s25_1)
        1    0.420    3.459    2.409    8.094 ^ u_blend/u_slot3_gate/clock_delay13953/X (sky130_fd_sc_hd__clkbuf_2)
        1    0.406    7.440    5.419   18.487 ^ u_blend/place9038/X (sky130_fd_sc_hd__buf_1)
                                       -5.613   slack (VIOLATED)

``clock_delay13953`` at (1616.9, 519.5) um drives ``clock_delay14128`` at (1541.9, 497.8) um, and
``place9038`` at (1640.8, 497.8) um drives ``_7666_`` at (1558.5, 514.1) um: about 100 um
apart, with 0.42 and 0.41 pF on their nets, so the stage's incremental global route took both far
round. The cells of the clock gate ``u_blend/u_slot3_gate`` with its delay cells (the stage's
balancing) lie in the same region. The run was stopped at the 4th iteration of its detailed route
(35,857, 12,628, 2,871, 2,281 and 1,903 violations) to give its cores to the ECO trials, since its
RTL was superseded by commit 6f4cf61.

Run of commit 4e8e664: stopped after its global route
-----------------------------------------------------

``THREADS=14 SIGNOFF_RECORD=1 make signoff THREADS=14`` in a clean clone of 4e8e664 (the RTL with
the rule-3 release and the estimate-based drop) from an empty build folder, started 17:46 UTC.
Synthesis: 2,379,065 um2 with the macros, 7,967 scan flops; starting utilization 46.2% (the CI
flow check of the same commit read 46.24% and failed the tolerance of 1.0 then in force). Global
placement 383 s, detailed placement 62 s, clock tree 184 s (setup +1.70 ns, hold +0.02 ns after
its repair), global route 905 s: no overflow in any whole route (44.13% and 44.21% of the
resources), 143 delay buffers for the gate lags, 216, 144 and 39 pins over the slew limit after
its three wire repairs, and setup +0.51 ns, hold -0.10 ns (total -0.16) at its end. It was stopped
at the first iteration of its detailed route at 18:25 UTC to give its cores to ECO trial 3.
At 19:08 UTC the same command started again in the same clone pulled to commit fb54c56 (the ECO
back in its d620638 form; RTL unchanged), from the saved global route; it was in its detailed
route when this record was written.

The detailed route (2,864 s) reached no violations at its 14th iteration (52,703, 35,865, 33,446,
10,794, 2,774, 899, 427, 326, 278, 180, 65, 32, 25, 25, 0); the antenna check found 222
violations, route again to 0; 31, route again to 0; 9, route again to 0; two clock nets remain in
the stage's antenna report (``clknet_leaf_122_clk_regs`` and a macro clock leaf of
``u_psum_ram``). 2,355,945 um of wire, 538,739 vias; on the stage's extraction setup +1.28 ns,
hold -0.14 ns (total -0.78). ECO round 1 was starting when this record was written.
