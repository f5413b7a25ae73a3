ECO: changed nets guided over the gcells of their pins
=====================================================

Runs of 2026-12-23 on the machine of runs/signoff-eco-rounds.rst (15 cores).

Diagnosis
---------

Read in scratch sessions (odb, one thread) on the databases of the run of commit 7c1c60f:

- Round 2 of that run sized ``u_ring/u_packet/_632_`` up, and the route of the net from
  ``_631_`` to it, ``u_ring/u_packet/_274_``, came out 410.9 um for 23.8 um between its pins
  (2.45 ns of slew). Its pins lie in the gcells at (1435.2, 724.5) and (1442.1, 745.2) um, three
  gcells apart; its 27 guides run on met4 south to y = 607.2 um, east on met3 to x = 1497.3 um,
  north on met4 to y = 772.8 um and back west on met3: 17 gcells south and back. The detailed
  route followed them.
- Round 1 (the round that went on to fill) left the 2 pins over the slew limit on the net from
  ``_632_`` to ``_633_``, ``u_ring/u_packet/_275_``: 94.0 um of wire for 41.6 um between the pins,
  inside 11 guides that reach from y = 745.2 to 772.8 um, two gcells above the pins' row.
- Class: the incremental global route of an ECO routes only the changed nets, and every other
  net keeps its guides, so a region that is full in the global router's view (its gcell
  capacities) sends a changed net round it. The detailed router sees the tracks and moves other
  wires aside where it needs room, which the incremental global route cannot.
- For scale: on the detailed-route database of the run of 7c1c60f, 560 of the 70,288 guided
  nets have guides that leave the gcells of their pins by more than one gcell (the global-route
  stage's routes; 560 on the ECO's round-1 database as well). These are not changed below.

The change (commit bf912a4)
---------------------------

``flow/eco.tcl``: after the incremental global route of a round, each changed signal net (a net
on a new, resized or moved cell) whose guides leave the gcells of its pins, one more gcell on
every side, gets that box on met1 to met4 as its guides, with its pin-access guides (li1 to met1)
kept. Clock nets keep their guides, which hold them to met3 and met4. The stage prints the count
and the first 40 names.

Run of commit bf912a4 (ECO rounds and sign-off)
-----------------------------------------------

``THREADS=14 SIGNOFF_RECORD=1 make signoff THREADS=14`` in a clean clone of bf912a4 beside the
locked limits, its build folder a copy of the run of 7c1c60f (stages up to the detailed route
reused by content hash; their inputs are unchanged), on 10 cores (taskset) beside a trial on the
other 5. The ECO's rounds, the round choice, fill, GDS, the sign-off run and the own checks ran
at bf912a4.

.. list-table::
   :header-rows: 1

   * - figure
     - run of 7c1c60f
     - run of bf912a4
   * - round 1: pins over the slew limit on the extraction of the detailed route; after its wire repair
     - 20; 0
     - 20; 0
   * - round 1: cells new or resized; changed nets; changed nets guided over their pins
     - 143; 280; (no such step)
     - 143; 280; 10 (among them ``_273_``, ``_275_`` and ``out_byte[2]`` of ``u_ring/u_packet``)
   * - round 1: wire of ``u_ring/u_packet/_275_`` after the route (41.6 um between its pins)
     - 94.0 um
     - 44.2 um
   * - round 1 on its own extraction: setup, hold, pins over the slew limit
     - +0.62, +0.04 ns, 2 (``_632_/Y``, ``_633_/B``)
     - +0.57, +0.04 ns, 5 (``place10778/X`` and its 4 loads, 0.76 ns)
   * - round 2: cells new or resized; changed nets guided over their pins
     - 13 (``_632_`` to ``o21ai_2``, 11 hold buffers, a tie)
     - 10; 3 (among them ``net10778``: 465.7 um of wire for 142.8 um between its pins in round 1, 170.9 um in round 2; ``place10778`` sized from ``buf_2`` to ``buf_4``)
   * - round 2 on its own extraction: setup, hold, pins over the slew or capacitance limits
     - +0.58, +0.05 ns, 3 (2.273 ns over the slew limit at worst)
     - +0.609, +0.041 ns, 0 (worst slew 0.008 ns within the limit)
   * - round choice
     - round 1
     - round 2
   * - stage time (rounds 1 and 2)
     - 1,872 and 1,888 s (14 threads, beside a trial)
     - 2,502 and 2,969 s (14 threads on 10 cores)

``net10778`` is one of the 560 nets above: its own guides, from the global-route stage, had sent
it 465.7 um for 142.8 um; once round 2 resized its driver it counted as changed and was guided
over its pins.

Every route of the two rounds ended at 0 violations; round 1 left 31 antenna nets and round 2
12 after their first route, each 0 after one antenna round.

The sign-off run in that ``make signoff`` ended::

   FAIL  electrical   19 of 20 items passed, 135 s
           fail pending/*: nothing fails under the pending row dunkeld_sse:electrical: remove the row
   SIGNOFF FAIL dunkeld_sse (not signed off): 28 passed; failed: electrical; not applicable: frozen, rebuilt, levels, faults, record

Every electrical item passes (0 pins over 0.75 ns at ss in func and shift; the worst slew at ss
is 0.6142 ns at ``u_fit_ram/u_macro/addr1[7]``; 0 pins over their capacitance limits); the one
failing item is the pending row of the miss that this run closed. The row is taken out of
signoff/pending in the next commit, and the sign-off of that commit is the run below.

Run of commit 55c1475: ``make signoff``
---------------------------------------

``THREADS=14 SIGNOFF_RECORD=1 make signoff THREADS=14`` in a clean clone of commit 55c1475 beside
the locked limits, its build folder a copy of that of the run of bf912a4: every flow stage
reused by content hash (55c1475 changes only signoff/pending and this record), on 10 cores
(taskset) beside a trial on the other 5. ``make signoff: 1861 s, 6 passed, 2 failed``; failed
steps: clocks, correlation. The sign-off step took 1,283 s::

   PASS  electrical   19 of 19 items passed, 145 s
   PASS  slack        45 of 45 items passed, 150 s
   PASS  clocks       16 of 16 items passed, 246 s
   PASS  drc          3 of 3 items passed, 1276 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS dunkeld_sse: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Figures of the sign-off run: setup +0.609 ns at ss (``u_swath_skid/out_valid`` to
``u_stream/status_frames[12]``), +3.809 tt, +4.741 ff in func, +1.253 ns at ss in shift; hold
+0.041 ns at ff, +0.102 tt, +0.223 ss; 0 pins over the slew or capacitance limits at any corner
(worst slew 0.6142 ns at ss at ``u_fit_ram/u_macro/addr1[7]``); port skew 0.292 ns at ss (limit
0.5), clock slew 135.53 ps at tt (limit 150); ``clk`` mean arrival of the port-skew item 5.22 ns
at ss, 2.893 tt, 1.905 ff, ``ring_clk`` 2.092, 1.156, 0.7669 ns; power 114.07 mW; static IR
drop 0.0456% on VGND (0.821 mV), 0.0442% on VPWR; wire 2,287,070 um; 0 router violations, 0
antenna nets, DRC 0 markers, LVS pass. runs/signoff.csv holds the run's figures.

Own checks in the same ``make signoff``: floorplan check, four-state simulation, scan shift
(``SCAN PASS``, 8 chains) and the check of the views (``VIEWS PASS``, 89 of 89) pass. The clock
report fails at ss (port registers 0.307 ns from their mean at ``u_out_fifo/read_ptr[0]``, limit
0.3, 8 of 96 over; ``u_line_ram0`` ``clk1`` 0.762 ns, limit 0.5; every ff item passes), and the
flow-correlation record fails on the placement and clock-tree margins (3.551 and 2.898 ns against
2.0 and 1.0; floorplan 6.202, global route -0.181, detailed route 0.000 within theirs). Neither
was changed by this run: the ECO does not touch the clock tree, and the record's stages up to the
detailed route are those of the run of 7c1c60f.

Trial: far macro clock pins on leaves of their own, with the guided ECO (branch trial-leaf-guides)
-------------------------------------------------------------------------------------------------

The clock-tree change of branch trial-macro-leaf (805ed41, runs/signoff-macro-leaf.rst) with the
ECO of bf912a4 on top (commit 934c5c7 of branch trial-leaf-guides). ``make eco THREADS=8`` on 5
cores (taskset) in a clean clone whose build folder was a copy of the trial-macro-leaf run's (the
stages up to the detailed route reused by content hash); rounds 1 and 2 in 5,731 and 4,354 s,
beside the runs above. Not merged; nothing of it is a sign-off figure.

.. list-table::
   :header-rows: 1

   * - figure
     - trial-macro-leaf (805ed41)
     - with the guided ECO (934c5c7)
   * - round 1: pins over the slew limit on the detailed route's extraction; cells new or resized; changed nets guided over their pins
     - 35; not read; (no such step)
     - 35; 82 (169 nets); 31
   * - round 1 on its own extraction: setup, hold, pins over the slew limit
     - +0.51, +0.04 ns, 40
     - +0.53, +0.05 ns, 18 (the worst, 1.75 ns, on the net from the repair buffer ``wire14713`` to the output buffer ``place11314`` of ``ring_out_data[0]``, 565 um)
   * - round 2: cells new or resized; changed nets guided over their pins
     - not read
     - 9 (17 nets); 3
   * - round 2 on its own extraction: setup, hold, pins over the slew or capacitance limits
     - +0.43, +0.05 ns, 31 with capacitance
     - +0.459, +0.046 ns, 5 (0.85 ns, 0.130 ns over the limit: ``wire14787``, a ``buf_1`` that round 2 put half-way along that net, drives 260 um of wire to ``place11314`` and three antenna diodes)
   * - round choice
     - round 2
     - round 2
   * - the project's clock report on the round-2 database with its extraction (ss)
     - not run on round 2 (round 1: ``CLOCKS PASS``, 0.291 and 0.352 ns)
     - every item passes: port registers 0.290 ns (limit 0.3), macros 0.350 ns at ``u_line_ram1`` ``clk0`` (limit 0.5)

So on this branch the guided ECO brings the slew misses from 40 and 31 pins to 18 and 5, and the
clock report passes, but 5 pins stay over the limit after two rounds, where main has none.
Main keeps its clock tree. Not run: a third round on this branch (which would rebuild every
round, since the round count lives in ``flow/eco.tcl``), and fill, GDS and sign-off on it.

A third round on that branch was then run as a probe, outside the flow: a copy of that
branch's ``flow/eco.tcl`` in a scratch folder, changed only to take ``ECO_ROUND=3`` (round 2's
database in, ``7_eco3`` out), at 5 threads on 5 cores (21:49 to 23:06) on a copy of the round-2
database. It repaired the 5 pins (0 left on the wires before its route), changed 4 cells on 8
nets (none of them guided over their pins), routed every net again (0 violations; 24 antenna
nets, 0 after one antenna round) and read on its own extraction::

   eco: repaired
   worst slack max 0.42
   worst slack min 0.05
   eco: 0 pins over their slew limit

with no pin over its capacitance or fanout limit. The project's clock report on that database
with its extraction (``CLOCK_EXTRACT_STAGE=7_eco3``) ends ``CLOCKS PASS``: port registers
0.287 ns from their mean at ss (limit 0.3), macros 0.345 ns at ``u_line_ram1`` ``clk0`` (limit
0.5). Fill, GDS, sign-off, the correlation record and the other own checks were not run on it,
and the probe's script is not the flow's; it shows only that the branch's clock tree and a third
guided round can meet the slew limit and the clock report together.
