Pin-edge trap of the south-row SRAMs, and the run that followed
===============================================================

This record starts from the release run (runs/signoff-release.rst: setup -1.105 ns at ss at
one ``u_ref_ram`` read, 29 pins over the slew limit, clock slew 160.86 ps at tt, the project's
clock report and the check of the views failing). It gives what was read on that run's
databases, the cause found, the changes made, and the run of the changed flow. Every reading
below was made on the release run's own files unless another run is named.

Detours along the south-row pin edge
------------------------------------

Read: every signal net of the release run's detailed-route database whose routed length is more
than twice its pins' half-perimeter and over 200 um (a scratch script, not part of the flow). 62
nets qualify; 52 of them have pins in the rows above the south-row macros (y 420 to 560 um).
The worst of those:

.. list-table::
   :header-rows: 1

   * - net
     - routed (um)
     - half-perimeter (um)
   * - ``u_ref_ram/net11495`` (drives the input buffer of the slew miss)
     - 2,453
     - 230
   * - ``u_ref_ram/macro_input13015`` (``din0[5]`` to its input buffer)
     - 1,280
     - 20
   * - ``net14186``
     - 1,300
     - 88
   * - ``u_ref_ram/p0_dout[28]`` (the read of the setup miss)
     - 448
     - 27

Their wires run along y 429.4 to 432.8 um, from the macro's west end (x 753 um) to its east end
(x 1,457 um) and back: ``macro_input13015`` has 549 um of met3 at y 429.4 for a buffer 19 um
from its pin. That is the gcell row from 427.8 to 434.7 um (the global router's gcells are 6.9
um, 15 met2 tracks, from the die's corner), the row that holds the pins of the macro's top edge
(y 428.6).

Cause: the SRAMs' LEF obstructions on met1 to met4 reach to 0.62 um below the pin edge (read
from the masters of ``u_ref_ram`` and ``u_line_ram1``: lowest obstruction 0.62 um from the edge,
pins 1.06 um deep, on met4). With the top edge 0.8 um above a multiple of 6.9 um, the
obstructions end 0.18 um inside the pin row. The release run's congestion report (its last
route) shows that row with vertical capacities of 0 and 1 at x 828 and 1,076 um. That fits a
router that blocks the vertical edges out of every gcell row an obstruction reaches; its source
(GlobalRouter.cpp, read in part) adds one track at each pin on a macro's north edge. So no
vertical edge leaves the pin row but one track a pin, and a net that enters the row runs along
it to the macro's end. The north row is mirrored the other way: its pins are on its bottom
edge and the obstructions run up into the macro, away from the pins' gcell row.

One experiment was run before the change: the first global route of the release run's
clock-tree database with ``global_route -grid_origin`` at (0, 0.5 um) and (0, -6.4 um), which
would have moved the grid under the macros. All three routes gave the same figures to the unit
(41 extra iterations, 3,269,482 um): the option does not move the grid the router works on, and
it was dropped.

Change (commit cdda153): the south row's top edges lie 0.3 um above a multiple of 6.9 um
(``south_top_edge_offset``), less than the obstructions' depth, so they end in the gcell row
below the pins and the row above is open. The macros moved 0.5 um down (``u_band_ram1`` and
``u_ref_ram`` from 1.18 to 0.68 um above the core edge). The north row keeps 0.8 um. The
floorplan check holds the south row to the new offset; on the release run's placement it fails
all four south-row macros (``top edge 428.60 um``), on the new one it passes.

Trial: the floorplan to clock-tree stages of the changed flow in a build of their own, then the
stage's first global route alone (the same script as the experiment above):

.. list-table::
   :header-rows: 1

   * - first route
     - extra iterations
     - wire (um)
     - met3 / met4 usage
   * - release run's clock-tree database
     - 41
     - 3,269,482
     - 48.98% / 19.27%
   * - changed floorplan
     - 33
     - 3,207,734
     - 47.20% / 17.02%

The same route with a congestion report every eight iterations listed 250 overflowing gcell
edges after eight iterations: 132 at x 1,600 to 1,900 and y 750 to 900 um, at the south mouth
of the channel between ``u_line_ram0`` and ``u_fit_ram`` (capacities of 12 to 15 with one or two
over), and 100 at y 400 to 500 um from x 1,900 to 2,470 um, most of them inside the outlines of
``u_line_ram1`` and ``u_line_ram2`` with a capacity of 0 (first routes across the macros, which
the later iterations moved). After 24 iterations 2 were left. Those areas are not changed here.

Ring outputs: the timing model against flat timing
--------------------------------------------------

Read: the release run's Liberty models and the check's tables. The model of each ring output
has an output pin capacitance (``ring_out_data[2]`` 0.0357 pF at ss, ``ring_out_data[1]``
0.1192 pF) and a clock-to-output table indexed by the external load only. In the check's
wrapper the timer adds that capacitance to the 20 fF load: ``ring_out_data[2]``'s table at
0.0557 pF gives 3.485 ns, the wrapper's figure to the picosecond, against 3.378 ns flat, where
the same wire is distributed RC behind its driver. The capacitance is the port net's wire: in the
release run's global-placement database the drivers of the ring outputs stood in the central
band (y 738 to 750 um; ``ring_out_data[2]``'s at y 937 um, two others at 1,240 um), while their
pins are on the north edge at the mouth of the channel east of ``u_psum_ram`` (y 1,242 um).

Change (commit a6c71fd): after global placement, the buffer of each functional output port
(22: the ring, stitch and the two ready outputs; the scan outputs are left to the chain
stitching) moves beside its pin, so the port net is a few microns long and the long wire lies
inside the block ahead of the buffer, where the model's tables hold it.

Clock slew at tt
----------------

Read: the release run's routed database at the worst clock-slew pin,
``u_band_capture/g_entry[1].value[41]``: its leaf net (``clknet_2_3__leaf_...entry_clk``) has
nine registers spread over 275 um (x 198 to 472 um), its driver at the east end, 598 um of wire.
The clock-wire repair of the global-route stage takes register clock pins over 0.3 ns at ss,
and this leaf stayed under that while reading 160.86 ps at tt (limit 150). The kit's
``clkbuf_16`` gives 0.180 ns at ss and 0.118 ns at tt into 100 fF (ratio 1.53).

Change (commit 8a8b9ec): the repair takes register clock pins over 0.22 ns at ss (144 ps at tt
at that ratio).

Clock report: SRAM ports that read nothing
------------------------------------------

The project's clock report failed on ``u_psum_ram`` ``clk1``, 0.622 ns from the port registers'
mean at ss. Read: the chip select ``csb1`` of ``u_psum_ram``, ``u_ref_ram``, ``u_band_ram0`` and
``u_band_ram1`` is driven by a tie cell (port 1 unused); their ``clk1`` pins still hang on the
register tree (``u_psum_ram`` ``clk1`` on a leaf of ``u_line_ram0``'s port 1 read registers, 286
um away along the north edge) but start and end no path. The report now leaves such pins out of
the macro skew item and lists them (commit 7c54a8f). On the release run's routed database it
then reads ``CLOCKS PASS`` (macro skew 0.374 ns at ss at ``u_psum_ram`` ``clk0``, limit 0.5; the
four ``clk1`` pins listed).

The run of commit 7c54a8f
-------------------------

``SIGNOFF_RECORD=1 make signoff`` at 8 threads in a clean clone of commit 7c54a8f that stands
beside the locked limits (the synthesis stage and the set-up reused by content hash from the
release run's build; every stage from the floorplan on built in this clone). Placement: 62 tied
macro pins with a tie cell beside them, 216 read registers at their data pins, 22 output port
buffers beside their pins; clock tree: setup +1.62 ns and hold +0.03 ns after repair (release
run +1.59 and +0.04).

Global route:

.. list-table::
   :header-rows: 1

   * - global route
     - release run (7b9f7f3)
     - this run (7c54a8f)
   * - first route: extra iterations, wire
     - 41, 3,269,482 um
     - 34, 3,228,234 um
   * - first route: setup (worst, total) at ss, hold at ff
     - -5.63 ns, -15.98 ns; -0.43 ns
     - -6.22 ns, -574.80 ns; -2.48 ns
   * - clock-wire repair, three rounds
     - 18, 3 and 1 nets
     - 30, 7 and 2 nets
   * - gate balancing
     - 105 delay buffers, lags -0.354 to +0.098 ns
     - 164 delay buffers, lags -0.208 to +0.099 ns
   * - pins over their slew limit after the antenna rounds, the second repair, the last repair
     - 175, 83, 47
     - 257, 57, 47
   * - end of the stage: setup at ss (worst, total), hold at ff
     - -1.243 ns, -1.73 ns; +0.01 ns
     - +0.33 ns, 0; +0.05 ns

The first route's larger losses come from the clock nets before their repair (a delay buffer of
the ``u_window`` gate branch read 1.16 ns of delay at ff on the worst hold path, in a scratch
session that repeated the first route); the clock-wire repair and the gate balancing took them out. At the end of the
stage the worst slew is ``u_ref_ram`` ``clk1`` (3.41 ns at ss), the clock pin of that macro's
unused port on its south edge: the clock-wire repair put a buffer for it alone at the mean of
its loads' cell centres, which for a macro pin is the macro's centre,
which the legaliser moved above the macro's north edge (x 1,107, y 443.6 um), and its net runs
from there round the macro to the pin and carries 11 antenna diodes. Two changes to that
location were tried on this run's clock-tree database in a build of their own (the whole
global-route stage, 4 threads) and dropped:

- a macro clock pin counted at the point beside it, outside the macro, in every group: the
  gates' lags before balancing read -1.408 to +0.086 ns (-0.562 in the run), and balancing
  needed 511 delay buffers and left -0.863 ns; stopped there.
- that point only for groups of macro clock pins alone (7 groups in three rounds): -1.406 to
  +0.086 ns before balancing, 509 delay buffers, -0.886 ns left; stopped there.

The likely cause, not traced: with the buffer beside a far pin, the long wire moves onto the
net that the buffer's driver shares with its other loads, and those loads come later. A far
macro pin would need a buffer at each end of its wire; not written.

Detailed route: 0 violations after its route and after each of three antenna rounds (72, 5 and
1 antenna nets before the rounds, 1 after the third: ``u_band_ram0`` ``addr1[0]``, below). On
the extracted database the ECO stage read setup +0.53 ns at ss, hold +0.01 ns at ff and 30 pins
over their slew limit, repaired 9 cells and 17 nets, and its incremental route stopped on
``DRT-1231`` again, so the routed database before it stands (``eco: NOT KEPT``). The flow step
took 10,817 s (floorplan to GDS) and the sign-off step 1,685 s. The sign-off lines::

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 4 s
   PASS  size         2 of 2 items passed, 18 s
   PASS  bench        16 of 16 items passed, 46 s
   PASS  structure    6 of 6 items passed, 53 s
   PASS  grid         7 of 7 items passed, 76 s
   FAIL  antenna      0 of 1 items passed, 125 s
   PASS  crossings    6 of 6 items passed, 142 s
   PASS  equiv        6 of 6 items passed, 153 s
   PASS  parasitics   3 of 3 items passed, 182 s
   OPEN  electrical   13 of 19 items passed, 183 s
   PASS  corners      12 of 12 items passed, 187 s
   FAIL  slack        45 of 46 items passed, 188 s
   PASS  placement    4 of 4 items passed, 188 s
   PASS  coverage     3 of 3 items passed, 270 s
   PASS  exceptions   3 of 3 items passed, 323 s
   PASS  constrained  19 of 19 items passed, 324 s
   OPEN  clocks       10 of 16 items passed, 324 s
   PASS  sdc          21 of 21 items passed, 326 s
   PASS  routing      6 of 6 items passed, 525 s
   PASS  macros       15 of 15 items passed, 646 s
   PASS  power        4 of 4 items passed, 690 s
   PASS  ir           2 of 2 items passed, 728 s
   PASS  lvs          12 of 12 items passed, 973 s
   PASS  gatesim      24 of 24 items passed, 1001 s
   PASS  mutants      2 of 2 items passed, 1104 s
   PASS  rtl          7 of 7 items passed, 1129 s
   PASS  drc          3 of 3 items passed, 1676 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL dunkeld_sse (not signed off): 25 passed; failed: antenna, slack; open: clocks, electrical; not applicable: frozen, rebuilt, levels, faults, record

The slack failure is the release run's pending row: every timing item passed, and the item that
failed reads "nothing fails under the pending row dunkeld_sse:slack: remove the row". The row is
removed after the run, and the other rows carry this run's figures; ``signoff run
signoff/dunkeld_sse.toml --only antenna,electrical,slack,clocks --out build/signoff/recheck`` on
the same build with those rows gives ``PASS slack`` (45 of 45 items) and ``OPEN`` for antenna,
electrical and clocks (``SIGNOFF PARTIAL dunkeld_sse (not signed off): 1 passed; open: antenna,
clocks, electrical``).

.. list-table::
   :header-rows: 1

   * - item
     - release run (7b9f7f3)
     - this run (7c54a8f)
   * - setup at ss, func
     - -1.105 ns (``u_ref_ram`` ``dout0[28]`` read)
     - +1.409 ns
   * - setup at tt, ff; ss in shift
     - +1.862, +3.105; +0.764 ns
     - +3.929, +4.818; +0.839 ns
   * - hold at ff, tt, ss
     - +0.011, +0.071, +0.219 ns
     - +0.012, +0.055, +0.123 ns
   * - antenna
     - 0 nets
     - 1 net (``u_band_ram0`` ``addr1[0]``, met4, ratio 11,126.80 against 9,050.84)
   * - slew at ss
     - 29 pins, worst 3.476 ns (``u_ref_ram/macro_input13017/A``)
     - 30 pins, worst 3.356 ns (``u_ref_ram`` ``clk1``); 29 of them on clock nets
   * - capacitance
     - 4 pins at ss, ``u_ref_ram`` ``dout0[28]`` 92.8 fF at tt
     - none over
   * - port skew at ss, func
     - within the limit
     - 1.463 ns (at most 0.5), ``u_line_ram1/g_read1.rdata_q[7]``
   * - clock slew at tt
     - 160.86 ps at 8 pins
     - 158.63 ps at 7 pins (``u_band_ram0/g_read0.rdata_q[31]``)
   * - power, IR drop
     - 114.75 mW, 0.05%
     - 115.52 mW, 0.046% (0.821 mV)
   * - routed wire, vias
     - 2,377,290 um, 513,174
     - 2,370,539 um, 509,032

The read and the input buffer of the release run's misses are in no list, and no pin is over
its capacitance limit. The same reading as at the start of this record, on this run's
detailed-route database: 36 nets routed over twice their half-perimeter and over 200 um (62 in
the release run), 24 with pins in the rows above the south row (52). The longest are now clock
nets to the read registers below the south-row macros: ``u_ref_ram/clock_repaired13342`` (the
``clk1`` net) 3,582 um for a half-perimeter of 777 um, ``clock_repaired13322`` 2,993 um,
``clknet_5_20_0_clk_regs`` 2,607 um; clock nets are routed on met3 and met4 only. What is left:

- antenna: ``u_band_ram0`` ``addr1[0]`` (port 1, unused) is on the macro's north edge, which is
  flush with the core's edge. The point beside a pin takes the nearest macro edge that faces the
  core and whose point, at the pin's height or position, lies inside the core; the east and west
  points at that height lie above the core's top row, so the tie and the input buffer of that
  pin stand beside the macro's south edge (x 630, y 814 um), and the ``buf_8`` drives 662 um of
  met4 round the macro, which 33 diodes did not bring under the ratio. In the release run the
  same net passed.
- electrical: ``u_ref_ram`` ``clk1`` (above) and its 11 diodes; clock nets that run from the
  central band down the channels to the port 1 read registers below ``u_line_ram1`` and
  ``u_line_ram2`` (0.90 to 1.17 ns); one signal pin (``wire14312/A``, 0.820 ns).
- clocks: the read registers below ``u_line_ram1`` are clocked through two repair buffers in a
  row (``clock_repair13322``, then ``clock_repair13344``, placed in the first two rounds), 1.463
  ns after the port registers' mean at ss. Clock slew at tt is 158.63 ps at 7 pins. The lower
  repair target did not close the slew, so it was taken back (see below).

Own checks of the run
---------------------

``make signoff`` went on with the project's checks on the routed database and ended ``make
signoff: 13161 s, 5 passed, 3 failed`` (failed steps: signoff, clocks, correlation):

- floorplan check: passed (16 s).
- clock report: ``CLOCKS FAIL`` (42 s): at ss the ``clk`` port registers lie 0.610 ns from their
  mean (limit 0.3) and 0.577 ns from the mean of all registers, at
  ``u_line_ram1/g_read1.rdata_q[7]`` (the sign-off cause above), and ``u_line_ram0`` ``clk1``
  0.542 ns from the port registers' mean (limit 0.5); every ff item and every ``ring_clk`` item
  passes. Insertion delay (mean arrival at the port registers, placement wire estimate): ``clk``
  4.726 ns at ss, 1.860 ns at ff; ``ring_clk`` 1.948 and 0.761 ns. The four ``clk1`` pins of
  the unused ports are listed and left out.
- four-state simulation: passed (3 s); scan shift through all eight chains of the routed
  netlist: ``SCAN PASS`` (174 s).
- flow correlation: ``CORRELATION FAIL`` (268 s)::

     layer   share       c_fit     c_setup   c_off       r_fit     r_setup   r_off  judged
     met1    0.356  1.9302e-04  1.8216e-04   -5.6%  1.6999e-03  1.6647e-03   -2.1%  yes
     met2    0.300  1.6502e-04  1.6901e-04   +2.4%  1.6990e-03  1.6647e-03   -2.0%  yes
     met3    0.285  2.2313e-04  2.2675e-04   +1.6%  2.3984e-04  2.3224e-04   -3.2%  yes
     met4    0.060  1.8464e-04  1.8650e-04   +1.0%  2.2851e-04  2.3224e-04   +1.6%  yes

     stage       margin  largest     mean      p90  matched  missing unconstrained
     floorplan    7.500    5.626  -19.714    5.513       99        0             1
     place        2.000    4.711    1.452    1.946      100        0             0
     cts          1.000    4.609    1.152    1.672      100        0             0
     grt          0.300    0.172   -0.521   -0.191      100        0             0
     route        0.100    0.001   -0.000    0.000      100        0             0

  The met1 capacitance of the set-up is 5.6% under this run's fit (2.5% under the release
  run's); the global-route margin now holds (0.172 against 0.409 ns). The largest placement and
  clock-tree loss is ``scan_out[1]`` (slack 6.857 ns at placement, 2.146 ns at sign-off), an
  output path whose launch clock has no latency before the tree; the next endpoints, ``u_stream``
  ``set_ix`` and ``set_fx`` registers, lose 2.02 and 1.68 ns. Not traced further.
- views: ``VIEWS PASS``, 89 passed, 0 failed (156 s, the views built by ``make views`` in the
  same clone while the sign-off step ran). ``ring_out_data[2]`` now reads 3.674 ns in the model
  against 3.659 ns flat at ss (3.485 against 3.378 in the release run).

The global-route repair target after the run
--------------------------------------------

The register clock-pin target of the clock-wire repair is back at 0.3 ns at ss (the commit after
this run). With 0.22 ns the run split 30, 7 and 2 clock nets (release run 18, 3 and 1), the clock
slew at tt moved from 160.86 to 158.63 ps, and the port-skew miss lies behind two repair buffers
in a row. The floorplan with 0.3 ns has not been run.

The point beside a macro pin after the run
------------------------------------------

The antenna miss of the run comes from the point beside a pin on an edge that a macro shares
with the core's edge. Since commit ba8946e that point is held inside the core along the macro's
edge. Read on the detailed placement of the run and on a detailed placement of the changed flow
(floorplan to detailed placement in a build of its own, with the 0.3 ns target of commit
946504c, which acts only at global route): the Manhattan distance from each of the 379 driven
SRAM inputs (clock pins left out) to its driver's cell.

.. list-table::
   :header-rows: 1

   * - detailed placement
     - inputs over 60 um
     - farthest
     - setup at ss, hold at ff
   * - run of commit 7c54a8f
     - 16
     - 430, 428 and 409 um (``u_band_ram0`` ``addr1[0]``, ``addr1[1]``, ``u_psum_ram``
       ``addr1[0]``), then 115 um
     - +2.09 ns, +0.09 ns
   * - commit ba8946e
     - 14
     - 112 um (``u_line_ram2`` ``addr1[3]``); the three pins above at 96 to 105 um
     - +2.16 ns, +0.11 ns

Not yet routed.
