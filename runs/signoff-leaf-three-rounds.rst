Far macro clock pins on leaves of their own, with three guided ECO rounds
=========================================================================

Run of 2026-12-24 on a new machine (15 cores, empty build cache).

The changes
-----------

- Commit ff725a1 (``flow/cts.tcl``): a macro clock pin further than 200 um from every register
  gets a leaf of its own again, a clock buffer beside the driver of the net that feeds its
  nearest register's leaf (the change of 96648c4 and 805ed41, branch trial-macro-leaf; main had
  taken it back in 2868aff because that trial's ECO left 40 pins over the slew limit;
  runs/signoff-macro-leaf.rst).
- Commit f999965 (``route.mk``, ``flow/eco.tcl``, ``flow/eco_pick.tcl``): the ECO's round count is
  set in route.mk (``ECO_ROUNDS``, 3). Round 1 reads ``7_drt`` and writes ``7_eco``; round N reads
  the database of round N-1 and writes ``7_ecoN``. The round choice takes the rounds in order,
  and a round replaces the one kept so far only when it leaves fewer pins over their slew and
  capacitance limits (or as many, none worse) with no worse setup and hold slack where these are
  below zero. The figures of the trial of that clock tree with the guided ECO of bf912a4 (branch
  trial-leaf-guides, rounds 1 and 2 at 8 threads, and a third round run as a probe outside the
  flow; runs/signoff-eco-guides.rst) were the reason: 18, 5 and 0 pins over the slew limit.

The run
-------

In a clean clone of commit ff725a1 beside the locked limits, with an empty build folder:
``make detail-route THREADS=8`` (synthesis to the detailed route; the stages that the ECO change
does not touch). The clone was then pulled to f999965 (which changes only the ECO's files) and
``THREADS=8 SIGNOFF_RECORD=1 make signoff THREADS=8`` ran in it: the detailed route and the
stages before it were reused by content hash, and the ECO's three rounds, the round choice,
fill, GDS, the sign-off run and the own checks ran at f999965. Eight threads, as in the trial,
so that its stages could be compared one for one.

Stage times: synthesis 48 s, floorplan 17 s, scan 3 s, grid 7 s, global placement 217 s,
detailed placement 46 s, clock tree 165 s, global route 897 s, detailed route 3,399 s; ECO
rounds 3,349, 2,651 and 3,053 s, round choice 114 s, fill 15 s, GDS 8 s (``make signoff``'s flow
step 9,190 s). The sign-off step took 1,161 s.

.. list-table::
   :header-rows: 1

   * - figure
     - trial-leaf-guides (8 threads; round 3 a probe at 5 threads)
     - this run (8 threads)
   * - clock tree: gate lags before balancing; delay buffers; far macro pins on leaves of their own; worst setup and hold after its repair
     - -1.010 to 0.363 ns; 313; 5 (``u_line_ram0`` ``clk1`` and the four ``clk1`` pins whose chip select is tied off); +1.52, +0.03 ns
     - the same
   * - global route: pins over the slew limit after the antenna repair, the second repair, the last wire repair; worst setup and hold at the stage's end
     - 334, 197, 73; +0.12, -0.05 ns
     - the same
   * - detailed route: violations after the first pass
     - 38,691
     - 38,691, 0 at the end
   * - round 1: pins over the slew limit on the extraction of the detailed route; cells new or resized; changed nets; guided over their pins
     - 35; 82; 169; 31
     - the same
   * - round 1 on its own extraction: setup, hold, pins over the slew limit
     - +0.53, +0.05 ns, 18
     - the same (19 with the one pin over its capacitance limit)
   * - round 2: cells new or resized; changed nets; guided
     - 9; 17; 3
     - the same
   * - round 2 on its own extraction: setup, hold, pins over the slew or capacitance limits
     - +0.459, +0.046 ns, 5
     - the same
   * - round 3: cells new or resized; changed nets; guided
     - 4; 8; 0
     - the same
   * - round 3 on its own extraction: setup, hold, pins over the slew or capacitance limits
     - +0.42, +0.05 ns, 0
     - +0.424, +0.048 ns, 0 (worst slew 0.003 ns within the limit)
   * - round choice
     - (not in the flow)
     - ``7_eco3 goes on to fill``
   * - project clock report at ss on the kept round (port registers; macros)
     - 0.287 ns; 0.345 ns at ``u_line_ram1`` ``clk0`` (probe database)
     - 0.287 ns; 0.345 ns at ``u_line_ram1`` ``clk0`` (filled database)

Every route of the three rounds ended at 0 violations. Round 1 left one antenna net after three
antenna rounds (``u_band_ram0/macro_leaf_u_band_ram0_u_macro_clk113373_net``, the new leaf of
``u_band_ram0`` ``clk1``); rounds 2 and 3 left none after one antenna round each.

Sign-off
--------

The sign-off step of that ``make signoff``::

   PASS  antenna      1 of 1 items passed, 94 s
   PASS  electrical   19 of 19 items passed, 103 s
   PASS  slack        45 of 45 items passed, 106 s
   PASS  clocks       16 of 16 items passed, 185 s
   PASS  routing      6 of 6 items passed, 335 s
   PASS  lvs          12 of 12 items passed, 704 s
   PASS  drc          3 of 3 items passed, 1154 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS dunkeld_sse: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Figures of the sign-off run (build/signoff/dunkeld_sse/report.json): setup +0.424 ns at ss
(``u_swath_skid/out_valid`` to ``u_stream/status_frames[12]``), +3.830 tt, +4.744 ff in func,
+1.404 ns at ss in shift; hold +0.048 ns at ff, +0.103 tt, +0.240 ss; 0 pins over the slew,
capacitance or fanout limits at any corner (worst slew 0.581 ns at ss at
``u_fit_ram/u_macro/addr1[7]``; worst capacitance 17.3 fF at ``u_fit_ram/u_macro/dout0[3]``);
port skew 0.281 ns at ss (limit 0.5), clock slew 145.19 ps at tt at
``u_ring/u_packet/in_valid_q`` (limit 150); ``clk`` mean arrival of the port-skew item 5.204 ns
at ss, 2.886 tt, 1.901 ff, ``ring_clk`` 2.044, 1.129, 0.751 ns; power 114.13 mW; static IR drop
0.0456% on VGND (0.821 mV), 0.0442% on VPWR (0.795 mV); wire 2,293,410 um; cell area 561,317
um2; 0 router violations, 0 antenna nets, DRC 0 markers, LVS pass. runs/signoff.csv holds the
run's figures. On the filled database, 74,464 cells besides the 8 macros, 13,625 taps and
83,456 fill and decap cells (odb count).

Own checks
----------

``make signoff: 11280 s, 7 passed, 1 failed`` (failed step: correlation). The floorplan check,
the four-state simulation, the scan shift through every chain of the routed netlist (``SCAN
PASS``, 138 s) and the check of the views built from this run's routed database (``VIEWS PASS``,
89 passed, 0 failed, 462 s) pass. The project's clock report
on the filled database with its extraction passes (``CLOCKS PASS``, 98 s) for the first time in a
``make signoff``::

   PASS ss clk port register skew: 0.287 ns from the port registers' mean, limit 0.300 ns, at u_out_fifo/read_ptr[0]$_DFFE_PN0P_/CLK; 0 of 96 over
   PASS ss clk macro skew: 0.345 ns from the port registers' mean, limit 0.500 ns, at u_line_ram1/u_macro/clk0; 0 of 12 over
   PASS ss clk port registers to all registers: 0.281 ns from the mean of all registers, limit 0.300 ns, at u_out_fifo/level[0]$_DFF_PN0_/CLK; 0 of 96 over
   PASS ff clk port register skew: 0.114 ns from the port registers' mean, limit 0.300 ns, at u_out_fifo/read_ptr[0]$_DFFE_PN0P_/CLK; 0 of 96 over
   PASS ff clk macro skew: 0.131 ns from the port registers' mean, limit 0.500 ns, at u_line_ram0/u_macro/clk0; 0 of 12 over

``clk`` insertion delay in that report: port registers' mean 5.164 ns at ss and 1.894 ns at ff
(all registers 5.204 and 1.901); ``ring_clk`` 2.053 and 0.759 ns. ``u_line_ram0`` ``clk1``, 0.762
ns from the mean in the run of commit 55c1475, is no longer the worst macro pin.

The flow-correlation record fails (``CORRELATION FAIL``, 218 s)::

   stage       margin  largest     mean      p90  matched  missing unconstrained
   floorplan    7.500    7.613   -2.709    5.479      100        0             0
   place        2.000    5.251    0.979    1.456      100        0             0
   cts          1.000    5.090    0.673    1.154      100        0             0
   grt          0.300   -0.130   -0.590   -0.231      100        0             0
   route        0.100    0.000    0.000    0.000      100        0             0

Unit R and C of met1 to met4 are within 5% of the extraction (C -3.8% to +0.1%, R -4.9% to
+1.5%); the global-route and detailed-route margins hold; the floorplan, placement and clock-tree
margins are exceeded, all three at ``u_blend/z_6[14]`` (3.551 and 2.898 ns at placement and clock
tree, and the floorplan margin held at 6.202 ns, in the run of commit 55c1475). The same record
was also run by hand on this run's detailed route (``make correlation``, 4 threads, its own
folder) as soon as that stage ended, with the same figures.

Trace: the correlation record's largest loss in this run
--------------------------------------------------------

Read in scratch sessions (4 threads) on this run's databases, timed as the record times them
(``constraints/func.sdc``, ss; the placement estimate and ideal clocks on the detailed-placement
database; the record's own extraction of the detailed route, clocks propagated). The record's
largest losses are at ``u_blend/z_6[14]`` (placement 5.251 ns, clock tree 5.090), ``z_6[15]``
(4.717, 4.577) and ``u_blend/part_gx0_5[7]``, ``[8]``, ``[13]`` and ``[10]`` (3.81 to 4.16 ns
at placement); then ``u_stream/status_frames[*]`` (1.4 to 1.7 ns, not traced). The global-route
estimate loses nothing on any of them (-0.91 to -0.41 ns): the global route is where the loss
comes in.

- Placement: slack 6.356 ns at ``z_6[14]``, from ``u_blend/part_gx1_5[8]``.
- Detailed route: slack 1.105 ns, from ``u_blend/part_gx1_5[6]``. The data path carries
  seventeen wire-repair buffers of the global-route stage on two nets that the placement
  estimate sees as short:

  - ``u_blend/_7052_`` (an ``o21ai``, at (1760.9, 837.8) um, inside the channel between
    ``u_line_ram0`` and ``u_fit_ram``, above the south-west corner of ``u_fit_ram`` at y = 805.6
    um) to ``u_blend/_7060_`` (at (1762.7, 788.8) um, in the same channel below that corner):
    49 um apart at placement. Twelve buffers (``u_blend/wire13884`` to ``wire13873``, 3.7 ns
    from ``_7052_``'s output to ``_7060_``'s input at ss) stand along a route north up the
    channel to the core's north edge strip (y = 1240.3 um), west along it to x = 1245.7 um,
    south down the channel between ``u_psum_ram`` and ``u_line_ram0``, and east below
    ``u_line_ram0`` to the cell.
  - the net from ``part_gx1_5[6]`` to ``u_blend/_7050_`` (at (1760.9, 843.2) um, beside
    ``_7052_``): five ``buf_12`` (``wire13920`` to ``wire13916``, 1.74 ns) along the same
    loop in the other direction.

- Class: the same as the largest loss of the run of commit 7c1c60f (``u_blend/_3486_``, a net
  from below the mouth of the same channel to a cell inside it): a global-route detour round
  ``u_line_ram0``, with the wire repair's buffers along it, which no placement estimate sees.
  The nets differ between the two runs: in this run ``u_blend/_3486_`` drives its two loads
  directly. Logic cells of ``u_blend`` (here an ``o21ai`` and an ``xnor2``) stand inside that
  channel in both runs, and the global router took neither of the two nets above through the
  channel between y = 788.8 and 837.8 um but round the macro. Why that stretch of the channel
  is full in its view (the gcell capacities and usage there) was not read.

What this run closes and what stays open
----------------------------------------

The clock report's two misses of the run of commit 55c1475 (port registers 0.307 ns, limit 0.3;
``u_line_ram0`` ``clk1`` 0.762 ns, limit 0.5) are closed on a full ``make signoff`` with
``SIGNOFF PASS``; the clocks row leaves signoff/pending. The flow-correlation record stays open,
with larger losses than in the run of 55c1475 (5.251 and 5.090 ns against 3.551 and 2.898, and the
floorplan margin now exceeded by 0.113 ns), at a detour of the same class round the same macro;
which of this run's changes moved the detour onto these nets was not read (the clock tree differs,
and with it every global route after it). Its row in signoff/pending gives this run's figures.
Clock slew at tt rose from 135.53 to 145.19 ps (limit 150) at ``u_ring/u_packet/in_valid_q``, a
``ring_clk`` register, which neither change touches directly; its cause was not read.
