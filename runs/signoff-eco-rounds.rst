ECO rounds, and traces of the correlation and clock-report misses
=================================================================

Runs of 2026-12-23 on a new machine of the same kind (15 cores), whose build cache was empty.

Rebuild from an empty build folder
----------------------------------

``make route THREADS=14`` in a clean clone of commit c667e6d beside the locked limits, with an
empty build folder: synthesis 40 s, floorplan 15 s, scan 2 s, grid 5 s, global placement 265 s,
detailed placement 45 s, clock tree 128 s, global route 916 s, detailed route 1,628 s. The
stage figures read from the logs equal those of the run of commit 25612b7
(runs/signoff-routability.rst), whose stages have the same inputs: worst setup slack +1.52 ns after global placement and +2.03
after detailed placement, 313 delay buffers in the gate balancing with lags from -1.010 to
0.363 ns before it, the global-route stage's end at +0.29 and -0.09 ns with 308, 128 and 105
pins over the slew limit after its three wire repairs, 220 antenna nets after the detailed
route's first pass, and on the ECO's extraction of the detailed route +0.61 and -0.08 ns with 20
pins over the slew limit.

ECO: wire repair again (commit c667e6d)
---------------------------------------

The change: the ECO's wire repair runs again while pins are left over the slew limit, since in
the run of 25612b7 it had sized ``u_ring/u_packet/_633_`` from ``nand2_1`` to ``nand2_4`` and
the ``o21ai_1`` ahead of it, ``_632_``, then drove 0.83 ns at sign-off. On the same database the
first pass took the 20 pins to 0 on the wires before the route::

   eco: wire repair before the timing repair pass 1: 20 pins over the slew limit before, 0 after

so no second pass ran, and the stage came out as in the run of 25612b7 (143 new or resized
cells; on its own extraction +0.62 and +0.04 ns, 2 pins over the slew limit, ``_632_/Y`` and
``_633_/B``). The miss arises in the route: the wire from ``_632_`` to ``_633_`` was 29.0 um on
the detailed-route database and 94.0 um after the ECO's route (20.8 and 41.7 um between the pins;
``_633_`` had been legalised 20 um east, at its new width).

ECO: a second round (commit ff1ce10)
------------------------------------

The change: the stage runs twice, each round a stage of its own with its database; round 2
repairs, on the extraction that round 1 ends with, what round 1's route left. On the run's
round-1 database round 2 sized ``_632_`` from ``o21ai_1`` to ``o21ai_2`` (the slew pins 2 to 0 on
the wires before its route), added 11 hold buffers and a tie beside a macro pin, legalised 13
cells and routed every net again from the guides (0 violations, then its antenna rounds). On its
own extraction::

   eco: repaired
   worst slack max 0.58
   worst slack min 0.05
   eco: 2 pins over their slew limit

The two pins are ``u_ring/u_packet/_631_/Y`` and ``_632_/A2`` at 2.45 ns, and ``_631_/Y`` is over
its capacitance limit (0.09 pF at most 0.05). Legalised at its new width, ``_632_`` moved 26 um,
from (1426.5, 745.3) to (1436.6, 729.0) um, and the route of the net from the ``nor2_1``
``_631_`` to it, ``u_ring/u_packet/_274_``, came out 410.9 um long on 27 guides for 23.8 um
between its pins (20.0 um after round 1). The cells stand about 30 um below the pin edge of
``u_line_ram0`` (x 1275 to 1730 um, bottom edge at 775.6 um), the region where the detailed-route
database already carried the 553.5 um route of ``_633_``'s net (104.2 um between its pins) that
round 1 repaired. Class: a changed cell's net routed again by the incremental global route
through a full region takes a detour that no repair before the route sees; each repair there
moves the miss to the cell ahead.

ECO: the round that goes on (commit 7c1c60f)
--------------------------------------------

The change: ``flow/eco_pick.tcl`` reads each round's database with its own extraction, in a
session of its own, and passes round 2 on to fill only when it leaves fewer pins over their slew
and capacitance limits than round 1, or as many with no worse worst slack against those limits,
and no worse setup or hold slack where that is below zero. On this run::

   eco: 7_eco: 2 pins over their slew or capacitance limits, worst slew and capacitance slack over the limit -0.110 and 0.773, setup 0.621 ns, hold 0.042 ns
   eco: 7_eco2: 3 pins over their slew or capacitance limits, worst slew and capacitance slack over the limit -2.273 and -0.708, setup 0.580 ns, hold 0.049 ns
   eco: 7_eco goes on to fill

So the electrical miss of the run of 25612b7 stands (2 pins, 0.83 ns). The three attempts on it
are the single repair pass (run of 25612b7), the repeated passes (c667e6d: no effect, since the
pins are over only after the route) and the second round (ff1ce10: the route detoured the net
ahead, 2.45 ns), recorded above.

Trace: the correlation record's largest loss
--------------------------------------------

Read in scratch sessions on this run's databases, timed as the correlation record times them
(``constraints/func.sdc``, ss; placement estimate and ideal clocks on the detailed-placement
database; the record's own extraction of the detailed route, clocks propagated). The record's
largest losses, placement 3.551 ns and clock tree 2.898 ns, are at ``u_blend/part_gx0_5[13]``
(and ``[9]``, 3.429 and 2.807 ns); the next endpoints, ``u_stream/status_frames[*]``, lose 1.0
to 1.5 ns (not traced).

- Placement: slack 5.886 ns, from ``u_fit_ram/g_read1.rdata_q[4]``, data arrival 6.504 ns.
- Detailed route: slack 2.335 ns, from ``u_fit_ram/g_read1.rdata_q[3]``, data from the register's
  output to the endpoint 8.82 ns. Of that, 3.32 ns lie in eleven wire-repair buffers
  (``u_blend/wire13725`` to ``wire13735``) on the net ``u_blend/_3486_`` from
  ``u_blend/_7758_`` (``a21oi``, at (1737.0, 769.8) um, below the mouth of the channel between
  ``u_line_ram0`` and ``u_fit_ram``) to ``u_blend/_7801_`` (at (1742.9, 835.0) um, in the open
  rows of that channel beside the macro pins), 70.5 um between its pins at placement. The
  global-route stage placed the buffers along a route round the whole of ``u_line_ram0``: west
  along y = 760 um to x = 1214 um, north up the channel between ``u_psum_ram`` and ``u_line_ram0``
  to the core's north edge strip (y = 1229 um), east along it to x = 1736 um and south down the
  ``u_line_ram0``-``u_fit_ram`` channel to the cell. Four more (``wire13878`` to ``wire13881``,
  1.30 ns) carry the read register's output into ``u_blend``. The capture clock, on the
  ``u_blend/corr_gclk`` branch, arrives 0.48 ns before the launch clock.
- Class: a global-route detour round a macro, entered through a channel's far mouth, with the
  wire repair's buffers along it; the placement estimate (a Steiner tree of the pins) cannot see
  it. The endpoint's sign-off slack is 1.7 ns above the worst of the record's endpoints.

After the detailed placement of this run, 385 cells that have no pin on a macro net stood inside
the macro channels (332 after global placement), among them ``_7801_``: 90 between
``u_band_ram1`` and ``u_ref_ram``, 92 between ``u_line_ram1`` and ``u_line_ram2``, 83 between
``u_line_ram0`` and ``u_fit_ram``, 70 between ``u_ref_ram`` and ``u_line_ram1`` and 49 between
``u_band_ram0`` and ``u_psum_ram``.

Trial: channel cells out to the mouths (branch trial-channels, commit 8770f65)
------------------------------------------------------------------------------

The change: after global placement, each cell inside a macro channel that has no pin on a macro
net moves to the channel's mouth at the same x and is legalised there. Run: ``make global-route
THREADS=3`` in a clean clone with an empty build folder (3 threads beside the ECO of the run
below; the baseline ran at 14, so the two differ in the thread count too). Judged at global
route and stopped there; not merged:

.. list-table::
   :header-rows: 1

   * - figure
     - baseline (14 threads)
     - trial (3 threads)
   * - cells without a macro pin in the channels: after global placement, after detailed placement
     - 332, 385
     - 0 (332 moved), 249
   * - worst setup slack after global placement, detailed placement (ns)
     - +1.52, +2.03
     - +1.18, +2.03
   * - clock-tree stage: gate lags before balancing; delay buffers
     - -1.010 to 0.363 ns; 313
     - -1.050 to 0.328 ns; 318
   * - global route: clock nets split by the clock-wire repair in its three rounds
     - 14, 6, 1
     - 21, 10, 4
   * - global route: gate lags before balancing again; delay buffers
     - -0.737 to 0.326 ns; 138
     - -1.769 to 0.283 ns; 279
   * - whole global routes that left overflow (GRT-0116, then routed with it allowed)
     - 0
     - 3
   * - pins over the slew limit after the antenna repair
     - 308
     - 982

The detailed placement put 249 such cells back into the channels (54 of them in the
``u_line_ram0``-``u_fit_ram`` channel, 46 of those ``u_blend`` cells), and every whole global
route left overflow; where it lay was not read. The correlation margins keep their miss (signoff/pending); the attempts on them are
the margins from the first run's losses and the set-up's R and C (runs/flow-correlation.rst), the
routability-driven placement (runs/signoff-routability.rst) and this trial.

Trace: the clock report's macro miss
------------------------------------

On the detailed-route database with its extraction (``CLOCK_EXTRACT_STAGE=7_drt``, the
report's new input of commit 85ff420), the clock report passes every item but one::

   PASS ss clk port register skew: 0.292 ns from the port registers' mean, limit 0.300 ns, at u_out_fifo/read_ptr[0]$_DFFE_PN0P_/CLK; 0 of 96 over
   FAIL ss clk macro skew: 0.761 ns from the port registers' mean, limit 0.500 ns, at u_line_ram0/u_macro/clk1; 1 of 12 over
   PASS ss clk port registers to all registers: 0.279 ns from the mean of all registers, limit 0.300 ns, at u_out_fifo/level[0]$_DFF_PN0_/CLK; 0 of 96 over

(on the placement estimate of the run of 25612b7 the port registers read 0.334 ns and the macro
pin 0.750 ns). ``u_line_ram0/u_macro/clk1``, on the macro's east face at (1729.9, 1171.6) um,
joined the leaf ``clknet_leaf_130_clk_regs`` at the clock-tree stage beside its nearest
register, ``u_line_ram0/g_read1.rdata_q[7]``, 202.4 um away. The leaf's buffer stands in the
north edge strip above ``u_fit_ram`` at (1915.4, 1234.9) um and clocks seven ``u_fit_ram`` read
registers there; it is fed from ``clkbuf_5_18_0_clk_regs`` below ``u_fit_ram`` (1904.9, 783.4)
through the clock-wire repair buffer ``clock_repair13548``. From the leaf the global-route
stage's clock-wire repair gave the macro pin a pair of buffers (``u_line_ram0/clock_repair13544``
beside the leaf, ``clock_repair13543`` beside the pin), 0.61 ns at ss on the falling edge. Cause:
a macro clock pin with no register near it hangs on the leaf of the nearest register, here a
leaf in the edge strip over a long fed wire, and reaches the pin through a repair pair. Not
changed in this run.

Insertion delay
---------------

Chains of delay cells from the gate balancing on the ECO's round-1 database with its ss
extraction, each timed from its first cell's input to its last cell's output on the rising
edge (scratch session, 1 thread): 86 chains. Before the clock gates of ``clk``, 0.195 ns
(``u_ring/u_packet/u_read_gate``, one cell) to 2.292 ns (``u_blend/u_slot2_gate``, six cells),
median of all chains 1.727 ns; at the root of the free registers' tree (``clkbuf_regs_0_clk``)
7 cells, 1.971 ns; at the root of the ``ring_clk`` register tree one cell, 0.696 ns. On the run
of f237358 these read 0.520 to 2.249 ns, 1.985 ns and 0.710 ns (runs/closure-traces.rst). The
balancing delays are thus much as they were; where the 1.0 ns by which the routability-driven
placement lowered the insertion delay at ss (6.210 to 5.209 ns) came from was not read.

Run of commit 7c1c60f: ``make signoff``
---------------------------------------

``THREADS=14 SIGNOFF_RECORD=1 make signoff THREADS=14`` in a clean clone of commit 7c1c60f beside
the locked limits, on 2026-12-23. The stages up to the detailed route were reused by content
hash from the clone of the rebuild above (its build folder copied; their inputs are the same at
7c1c60f); the ECO's rounds 1 and 2 were built at ff1ce10, whose ``flow/eco.tcl`` is that of
7c1c60f (round 1 in 1,872 s and round 2 in 1,888 s, beside the trial above); the round choice,
fill and GDS stages, the sign-off run and the own checks ran at 7c1c60f. The sign-off step and
own checks took 1,669 s (the sign-off step 866 s; DRC was the last check to end, at 860 s).

::

   SIGNOFF OPEN dunkeld_sse (not signed off): 28 passed; open: electrical; not applicable: frozen, rebuilt, levels, faults, record

- electrical: 17 of 19, the 2 pins of the pending row (``u_ring/u_packet/_633_/B`` and
  ``_632_/Y``, 0.8327 ns at ss in func and shift).
- Every other check passes, as on the run of 25612b7: setup +0.621 ns at ss (the figures line),
  hold +0.042 ns, clocks 16 of 16, slack 45 of 45, DRC, LVS, routing, antenna, equivalence,
  gate-level simulation, coverage, mutants (survivor 0 and the two of the control set, as
  before), power 114.08 mW; the 16 figures written to runs/signoff.csv equal the committed ones,
  so the file is unchanged, and so is the routed picture (``make image-routed``).

Own checks (``make signoff: 1669 s, 6 passed, 2 failed``; failed steps: clocks, correlation):
floorplan check, ``FOURSTATE PASS``, ``SCAN PASS`` (98 s) and ``VIEWS PASS`` pass. The clock
report, now on the extraction of the filled database::

   FAIL ss clk port register skew: 0.303 ns from the port registers' mean, limit 0.300 ns, at u_out_fifo/read_ptr[0]$_DFFE_PN0P_/CLK; 8 of 96 over
   FAIL ss clk macro skew: 0.774 ns from the port registers' mean, limit 0.500 ns, at u_line_ram0/u_macro/clk1; 1 of 12 over

(mean of the port registers 5.153 ns at ss, 1.890 at ff; every ff item passes). The
correlation record gives the figures above: R and C within 5% on met1 to met4, floorplan 6.202
within 7.5, global route -0.181 within 0.3, detailed route 0.000 within 0.1, placement 3.551
over 2.0 and clock tree 2.898 over 1.0 (``CORRELATION FAIL``).
