Routability-driven global placement
===================================

The change (commit 25612b7): ``global_placement -timing_driven -routability_driven`` in place of
``-timing_driven`` alone, so that the placer estimates the routing demand and spreads the cells
where it exceeds the supply. The cause it goes after: every whole global route of the flow left
about 80 pins over the slew limit on nets that it took the long way round the congested regions
(the rows above the south row's pin edges, the channels between the south-row macros, the edge
strips), and a new whole route moved the detours to other nets (runs/eco-first-attempt.rst,
ninth attempt; runs/closure-traces.rst).

Run: ``make global-route THREADS=14`` and then ``SIGNOFF_RECORD=1 make signoff THREADS=14`` in a
clean clone beside the locked limits, on 2026-12-23. Synthesis, floorplan, scan and grid stages
were reused by content hash from the clone of the run of commit f237358 (their inputs are the
same); global placement onwards ran at commit 25612b7. The baseline in the tables is the run of
commit 96290db's stages, which the run of commit f237358 reused (runs/signoff-eco.rst).

Placement and global route
--------------------------

The placer's routability loop (11 iterations) took its weighted congestion estimate from 1.296
to 1.082 and ended on its best one without reaching its target (GPL-0089), with 11.32% of cell
area inflated.

.. list-table::
   :header-rows: 1

   * - figure
     - baseline
     - routability-driven
   * - worst setup slack after global placement, detailed placement (ns)
     - +2.17, +2.16
     - +1.52, +2.03
   * - clock-tree stage: delay buffers of the gate balancing; gate lags before it (ns)
     - 257; -0.932 to 0.317
     - 313; -1.010 to 0.363
   * - first global route: extra iterations, wire
     - 27, 3,255,813 um
     - 21, 3,111,893 um
   * - later whole routes: extra iterations
     - 20, 17, 26, 31, 28, 35, 34
     - 13, 15, 13, 15, 16, 15, 10
   * - global-route stage time at 14 threads
     - 1 h 45 min
     - 44 min
   * - end of the global-route stage: setup, hold (ns)
     - +0.54, -0.19
     - +0.29, -0.09
   * - end of the global-route stage: wire
     - 3,403,390 um
     - 3,281,591 um
   * - pins over the slew limit after the stage's three wire repairs
     - 161, 137, 81
     - 308, 128, 105
   * - of the last: over 0.9 ns, over 1.0 ns, worst
     - 24, 8, 2.21 ns (``u_resampler/_0897_/B``)
     - 18, 4, 1.66 ns (``u_ring/u_packet/out_data_q[2]``)
   * - cells in the edge strips beside fit RAM, line RAM 0, line RAM 1, line RAM 2
     - 86, 32, 70, 33
     - 106, 51, 21, 25

The nets with the longest detours of the baseline are not detoured in the trial: the net of the
slew-repair buffer in the strip below ``u_line_ram1`` (3,788 um of guides for a half-perimeter
of 497 um) and the ``clk`` root wire after the port's buffer (2,546 um for 876 um) are gone from
the list of nets whose guides exceed twice their half-perimeter plus 200 um, whose longest excess
falls from 3,292 to 1,829 um (a tie net). The wire-repair buffers in the strip below
``u_line_ram1`` fall from 41 to 6; more hold and wire buffers stand above ``u_fit_ram``.

Detailed route
--------------

The detailed-route stage (ended 05:41, 69 min after it started at 14 threads) reached 0 violations at its
11th iteration, then took two antenna rounds (220 nets and 445 diodes, then 16 and 43), each
routed to 0 violations; the baseline took the same course (225 and 446, then 12 and 42). The ECO
stage's extraction of the detailed-route database reads:

.. list-table::
   :header-rows: 1

   * - figure (ECO stage's extraction of the detailed-route database)
     - baseline
     - routability-driven
   * - setup, hold (ns)
     - +1.26, -0.29
     - +0.61, -0.08
   * - pins over the slew limit
     - 47, worst 2.23 ns (``u_resampler/_0533_/B``)
     - 20, worst 1.71 ns (``u_ring/u_packet/out_data_q[2]``)
   * - pins over their capacitance limit
     - 1 (``u_blend/place9898/X``)
     - 1 (``u_ring/u_packet/_633_/Y``, 0.11 pF at most 0.09)

The 20 pins lie on four nets: ``u_ring/u_packet/_633_`` (1.71 ns, with two antenna diodes), a
net of ``place9218`` to three ``u_corr_seq`` row registers (1.02 ns), a net of ``place8821`` to
three others (0.92 ns), and ``u_peak/_4962_`` (0.76 ns). The ECO stage then resized 4 cells,
added 136 hold buffers and 3 ties beside macro pins, and legalised 143 cells.

ECO stage
---------

On its extraction of the detailed-route database the stage resized 4 cells, added 136 hold
buffers and 3 ties beside macro pins, legalised the 143 new or resized cells and routed every
net again from the guides: violations 39,537, 24,449, 23,700, 6,274, 1,245, 281, 101, 47, 25,
25, 1, 1 and 0 at the 13th iteration, so no rip-up round ran; two antenna rounds (72 nets, 104
diodes; 4 nets, 5 diodes), each routed to 0 violations, then 0 antenna nets. The stage kept its
database (05:41 to 07:03) and read on its own extraction::

   eco: repaired
   worst slack max 0.62
   worst slack min 0.04
   tns max 0.00
   tns min 0.00
   eco: 2 pins over their slew limit

The two pins are ``u_ring/u_packet/_632_/Y`` and ``_633_/B`` (0.83 ns). Against the run of
commit f237358 (48 pins over the limit, worst 2.735 ns, after its ECO) the routed detours that
held the electrical miss are gone from the stage's list.

Sign-off and own checks
-----------------------

``make signoff``'s flow step passed in 9,122 s (the detailed route, ECO, fill and GDS stages).
``make signoff`` was then stopped, and its sign-off step and own checks ran side by side on the
same build, each with the command of ``scripts/signoff.sh`` at a lower thread count (sign-off at
``-j 10``, the clock report and floorplan check at 2 threads):

::

   SIGNOFF FAIL dunkeld_sse (not signed off): 27 passed; failed: clocks; open: electrical;
   not applicable: frozen, rebuilt, levels, faults, record

- clocks: 16 of 17; the one failure is ``fail pending/*: nothing fails under the pending row
  dunkeld_sse:clocks: remove the row``. The row is removed; then ``signoff run
  signoff/dunkeld_sse.toml --only clocks,electrical,slack -j 4 --out build/signoff/rows``, from a
  clone of the commit with the row removed whose ``build`` links to this run's build, gave
  ``PASS clocks 16 of 16``, ``PASS slack 45 of 45``, ``OPEN electrical 17 of 19``, ``SIGNOFF
  PARTIAL dunkeld_sse (not signed off)``. Port skew 0.284 ns at ss, clock slew 136.8 ps at tt.
- electrical: 17 of 19; slew over 0.75 ns at 2 pins at ss in func and shift,
  ``u_ring/u_packet/_633_/B`` and ``_632_/Y`` at 0.8327 ns. ``_632_`` is an ``o21ai_1`` that
  drives ``_633_`` over 94 um of wire (41.7 um between the pins); the ECO's wire repair sized
  ``_633_`` up from ``nand2_1`` to ``nand2_4`` (its output had read 1.71 ns), and its one pass
  did not check the driver again. No pin is over its capacitance limit.
- slack: setup +0.621 ns at ss, +3.816 tt, +4.748 ff in func; +1.078 ns at ss in shift. Hold
  +0.242 ns at ss, +0.096 tt, +0.042 ff.
- DRC (3 of 3, 2,174 s), LVS, routing, antenna, equivalence, gate-level simulation, bench,
  coverage (98.8% of lines, 97.4% of branches), mutants (29 of 30; control 18 of 20; survivors 0,
  94 and 99, as before), power (114.08 mW, macros 68.03), IR (0.046%, 0.821 mV) and the rest
  pass; record N/A (16 figures written to runs/signoff.csv with ``--record``).
- Figures: ``clk`` mean arrival at the port registers 5.209 ns at ss, 2.887 tt, 1.902 ff;
  ``ring_clk`` 2.087, 1.153, 0.765 ns. Wire 2,288,084 um; 73,983 placed cells.

Own checks (times with the sign-off run beside them): floorplan check passes (29 s; it failed
in CI on the clock ports' nets, which this placement marks as clock, until commit 0ad20b2, see
runs/own-checks.rst); four-state simulation ``FOURSTATE PASS``; scan shift through every chain
``SCAN PASS`` (439 s); views built and checked, ``check_views: 89 passed, 0 failed``, ``VIEWS
PASS`` (1,147 s). The clock report fails at ss: ``FAIL ss clk port register skew: 0.334 ns from
the port registers' mean, limit 0.300 ns, at u_out_fifo/read_ptr[0]$_DFFE_PN0P_/CLK; 8 of 96
over`` and ``FAIL ss clk macro skew: 0.750 ns ... at u_line_ram0/u_macro/clk1`` (mean of the
port registers 5.053 ns); every ff item passes. The flow-correlation record fails (560 s): unit
R and C of met1 to met4 within 5% (C -3.1% to +0.3%; met1 +0.2%), floorplan margin 6.202 ns
within 7.5, global route -0.181 within 0.3, detailed route 0.000 within 0.1; placement 3.551 ns
over 2.0 and clock tree 2.898 over 1.0, both at ``u_blend/part_gx0_5[13]`` (then ``[9]`` and
``u_stream/status_frames``, 1.1 to 1.5 ns), not traced. The floorplan check ran with the
corrected script of commit 0ad20b2, which is not an input of any flow stage.
