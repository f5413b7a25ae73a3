Closure pass to sign-off
========================

The first full run (``make signoff`` on a clean checkout of commit a3b5de8,
runs/signoff-first-full.rst) ended SIGNOFF FAIL on antenna, electrical, clocks and record, and
the flow-correlation record failed. This record gives, class by class, the cause found, the flow
change and the figures before and after. "After" figures come from the closure run described at the end, unless another run is named.

Antenna
-------

Before: ``2 nets break an antenna rule: u_band_ram0/_03_ on met3 at u_band_ram0/u_macro/csb1
(ratio 15441.33, at most 6251.48), u_band_ram1/_03_ ...``. One ``conb_1`` per wrapper drove every
tied pin of its macro (``csb1``, ``wmask0``, ``addr1``) from about 700 um away, and the flow's own
antenna check could not see the macro inputs.

Fix: at global placement every tied macro pin gets a tie cell of its own, placed just outside
the macro edge beside the pin and held there through global placement (62 pins). A tie that
drives macro pins alone moves beside its first pin. Taking a spent tie or its net out of the
netlist in that session stopped the timer (``[CRITICAL ORD-2008] unknown master term type`` at the
next parasitic estimate), so no cell or net is removed. The flow already read run-time copies of
the SRAM abstracts with ``ANTENNAGATEAREA 0.06`` on every input; sign-off now reads the same copies,
named under ``[[macro]]``.

After: the ``csb1`` nets pass. One other net fails: ``1 nets break an antenna rule: net14574 on
met3 at u_fit_ram/u_macro/addr0[7] (ratio 16246.40, at most 8511.92)``. The flow's own check
after detailed route reported the same net; it already carries diodes (``GRT-0243 Unable to
repair antennas on net with diodes``), and the detailed route's two antenna rounds left it. Open.

The placement rule cannot put a tie beside a pin on the edge that a macro shares with the core
boundary (``addr1`` of the band, partial-sum and reference RAMs), since no row lies there; the
legalizer put those ties 88 to 113 um away, beside the macro's side. They pass the antenna rule
at that length.

Electrical: the gated clock branch
----------------------------------

Before: ``30 pins over; worst clkbuf_leaf_1_u_blend/corr_gclk/A 1.396 ns (at most 0.75)``. The
global route already read 1.59 ns there. The branch's second-level net runs 400 um from the
branch root to leaves beside the macro row, and its routed wire took 788 um of met1 and 674 um of
met2, though the set-up asks met3 and met4 for clock nets; repair_design leaves clock nets
alone.

Fix: after global route, every clock net whose loads read over 0.5 ns of slew (0.3 ns at a
register clock pin) gets a clock buffer for those loads, halfway from its driver, for up to three
rounds (11, 5 and 4 nets split in the closure run). The clock gates are also taken to
``sdlclkp_4`` before the branches are balanced.

After: the ``corr_gclk`` leaves are gone from the list, clock slew at the register clock pins is
144.8 ps at tt (limit 150), and no pin is over its capacitance limit. Seven pins remain over
0.75 ns at ss, the worst ``u_line_ram2/u_macro/addr1[4] 0.8417 ns`` and ``u_resampler/_1007_/B
0.752 ns``: SRAM address nets that the last antenna repair after global route loaded with diodes
(global route itself ended with 65 pins over the limit). Open; the ECO, whose wire repair would
take them, was not kept.

The repair has a cost that showed only at sign-off. Each round split the loads still over the
target again, so some branches now run through up to three repair buffers
(``clock_repair13243``, ``13250``, ``13255``) after the tree was balanced. The ``clk`` port
registers spread 0.732 ns from their mean at ss (limit 0.5, 68 of 96 over; 0.339 ns in the first
full run), and one hold path whose capture branch runs through that chain misses by 0.8 ps at ff
(``u_column_fit/state[1]`` to ``p0_wdata[1]``). Both are open. The next pass must re-balance the
tree after the clock-wire repair, or build the gated branch with its far sinks at the tree stage.

Electrical: SRAM outputs
------------------------

Before: ``u_fit_ram/u_macro/dout1[4] 67.51 fF (at most 27.56), u_ref_ram/u_macro/dout0[22]
31.18 fF``. The read registers stood up to 150 um from their data pins.

Fix: after global placement each register whose D pin a macro data output drives (directly or
through one buffer) moves to a point 10 um outside the macro edge beside its pin (216 registers).
Holding them there through global placement (first try of the closure run) drew logic to the
macro edges and left global route with overflow 570 (``GRT-0116``); moving them afterwards routed
with none.

Read paths at ss (``make read-paths``, the SRAMs' typical view with the 10% derate, estimate):
worst setup slack
of each SRAM's read (the first full run's column is the same script on that run's database and
extraction) on the closure run's routed block with its sign-off extraction at ss (the
ECO's database, which the fill stage copies; the SPEF's tie-net names gave warnings for 11 nets):

.. list-table::
   :header-rows: 1

   * - macro
     - first full run (ns)
     - closure run (ns)
     - worst endpoint (closure run)
   * - ``u_band_ram0``
     - 4.905
     - 5.467
     - ``g_read0.rdata_q[5]``
   * - ``u_band_ram1``
     - 3.821
     - 3.733
     - ``g_read0.rdata_q[31]``
   * - ``u_fit_ram``
     - 3.332
     - 2.059
     - ``g_read1.rdata_q[12]``
   * - ``u_line_ram0``
     - 3.311
     - 5.680
     - ``g_read1.rdata_q[7]``
   * - ``u_line_ram1``
     - 4.212
     - 5.402
     - ``g_read1.rdata_q[4]``
   * - ``u_line_ram2``
     - 4.678
     - 5.451
     - ``g_read1.rdata_q[0]``
   * - ``u_psum_ram``
     - 4.795
     - 5.225
     - ``g_read0.rdata_q[13]``
   * - ``u_ref_ram``
     - 3.757
     - 5.431
     - ``g_read0.rdata_q[10]``

After: no SRAM output is over its capacitance limit. ``u_fit_ram`` ``dout1[12]`` is the
exception in the table: its register stands at the pin, but the net took a detour and ten
antenna diodes at global route (0.16 pF there, passed at sign-off).

Clocks
------

Before: ``186.84 ps (at most 150), u_psum_ram/g_read0.rdata_q[26]$_DFF_P_/CLK; 10 of 7746 pins
over``. The leaf ``clknet_leaf_113_clk_regs`` carried the macro's ``clk1`` pin and read registers
from 887 to 1,239 um across.

Fix: the read-register rule puts the psum RAM's read registers together at its data pins, so
the leaf that takes them and the macro clock pin is short; the clock-wire repair holds register
clock pins under 0.3 ns at ss after global route.

After: ``clock_slew_ps`` 144.8 at tt, every register clock pin within the 150 ps limit.

Insertion delay, the mean clock arrival at the port registers (sign-off figures):

.. list-table::
   :header-rows: 1

   * - clock
     - ss (ns)
     - tt (ns)
     - ff (ns)
     - run
   * - ``clk``
     - 4.393
     - 2.453
     - 1.607
     - first full run
   * - ``clk``
     - 4.889
     - 2.725
     - 1.787
     - closure run
   * - ``ring_clk``
     - 2.022
     - 1.130
     - 0.758
     - first full run
   * - ``ring_clk``
     - 2.056
     - 1.140
     - 0.758
     - closure run

About a third of the ``clk`` figure at ss is the delay that balances the branches: the free tree
waits for the latest clock-gate branch, 0.839 ns behind the free registers' mean at ss before
balancing (``cts: gate lags from -0.839 to 0.299 ns at ss``), through 350 delay buffers. Gates of
drive 4 in place of drive 1 changed that lag by 0.03 ns only (1.067 ns in the first run's tree
with the same rule), so the gate's drive is not the cause; the branch's own depth is. The repair
chains added about 0.5 ns. Not reduced yet.

ECO stage
---------

The stage joins ``make route`` between detailed route and fill. It extracts the routed block in a
session of its own (slow rules at ss, fast rules at ff), repairs ties, wires, hold and setup on
those parasitics, and routes the changed nets in one attempt. Two earlier runs on the first full
run's database (runs/eco-first-attempt.rst) showed that the incremental route of a routed
database read back stops on reset pins that no change touched (``DRT-1231``), and that routing
those nets again ends with violations (61, and 43 for a 7-cell change), so a stopped or
unclean route is not kept.

In the closure run the ECO read::

   eco: routed
   worst slack max 0.58
   worst slack min -0.00
   eco: 7 pins over their slew limit
   eco: 11 macro pins tied beside the macro
   eco: 23 cells new, resized or moved, 34 nets routed again
   [ERROR DRT-1231] Pin u_stream/accept_history\[14\]$_DFF_PN0_/RESET_B does not have access point
   eco: NOT KEPT, the detailed route stopped: DRT-1231; the routed database before the ECO stands

The 11 ties were macro pins on the edge that a macro shares with the core boundary (``addr1`` of
the band, partial-sum and reference RAMs) and the band RAM's mask pins, whose placement ties the
legalizer had put 57 to 113 um away, because no row lies beside a pin on the core edge. So the
block that sign-off read is the detailed route, unrepaired by the ECO.

Flow constraints
----------------

The flow SDC timed ``scan_en`` and ``test_mode`` against ``clk`` at 13.333 ns, and global route
reported ``-1.06`` ns from ``scan_en`` to a clock gate, a path that sign-off holds at 0 in func
and times at 40 ns in shift. The flow now gives paths from these two ports into ``clk`` a
``set_max_delay 40.0`` (the shift period), and keeps their hold paths as timed. The differences
that remain are written in the SDC: scan data paths keep the core period in the flow (tighter
than shift), and paths from ``scan_en`` and ``test_mode`` into ``ring_clk`` are timed only in
shift. In the closure run global route repaired to WNS +0.27 ns with no path from these ports
among the worst.

A second flow bug showed up in the closure run's first try: the second wire repair after global
route ran with the delay cells free, took a ``clkdlybuf4s25_1`` as a fanout buffer in the reset
tree, and left the shift-mode reset path from ``rst_n`` at -1.48 ns (TNS -109 ns over the reset
pins). The delay cells are now held back in that repair and setup is repaired after it: WNS +0.27
ns, TNS 0.

The closure run
---------------

The run was ``make signoff`` (8 threads) in one clean clone, started from an empty build folder.
It was stopped and restarted at the first stage that a fix changed; each stage reruns only when
the content of its inputs changes, so every stage that the final figures rest on was built from
the committed files named here.

.. list-table::
   :header-rows: 1

   * - commit
     - what happened
   * - afc16d7
     - global route overflowed (``GRT-0116``, total overflow 570, near the south macro edges)
       with the read registers held at their pins through global placement; stopped
   * - ddae0b2 (new clone)
     - the clock-wire repair stopped in ``insert_buffer`` (floating-point exception in the
       detailed placer's ``pointOffMacro``), since the placer was not set up in that session
   * - 5b8bcd9 (new clone)
     - global route repaired to ``worst slack max -1.48`` (TNS -109 ns), the shift-mode reset
       path from ``rst_n``; stopped at the start of detailed route
   * - 1fc37dc, from global route
     - global route ``worst slack max 0.27``, hold ``+0.03``, no overflow; detailed route 0
       violations after two antenna rounds (one net left over its ratio); the ECO stage (file of
       62fab05, pulled in before it ran) not kept; fill and GDS. Sign-off: SIGNOFF FAIL, with
       every netlist check (gatesim, equiv, rtl, structure, crossings, power, ir) stopped by
       ``Failed to detect width for identifier \macro_tie_13`` and the parasitics check by 11
       tie nets: the placement's tie nets had their cells' names
   * - 82416bd, from fill
     - the fill stage renames nets that share a name with an instance (50 nets); fill, GDS and
       the whole of ``make signoff`` after them again

Sign-off of the closure run (commit 82416bd)::

   SIGNOFF OPEN dunkeld_sse (not signed off): 25 passed; open: antenna, slack, clocks,
   electrical; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - check
     - first full run (a3b5de8)
     - closure run
   * - slack, setup at ss
     - +1.542 (func), +3.512 (shift)
     - +0.969 (func), +0.610 (shift, the reset path from ``rst_n``)
   * - slack, hold at ff
     - +0.034
     - -0.0008 (one endpoint, open)
   * - antenna
     - 2 nets (``csb1`` of the band RAMs)
     - 1 net (``u_fit_ram`` ``addr0[7]``, open)
   * - electrical
     - 30 pins over 0.75 ns at ss (worst 1.396), 2 SRAM outputs over their load
     - 7 pins over 0.75 ns at ss (worst 0.842, open), no load over its limit
   * - clocks
     - clock slew 186.8 ps at tt; port registers within 0.339 ns
     - clock slew 144.8 ps at tt; port registers within 0.732 ns (limit 0.5, open)
   * - mutants
     - 90%, control 75%
     - 96.7%, control 85%
   * - power, static drop
     - 113.6 mW, 0.046%
     - 113.2 mW, 0.046%
   * - record
     - no runs/signoff.csv
     - written by this run (``--record``), so not compared

The sign-off step took 1,740 s in the first sign-off of the run and 1,840 s in the second.
Of the project's own checks on the second, the floorplan check, the four-state simulation and
the scan shift through all eight chains of the routed netlist (``SCAN PASS``, 198 s) passed, and
the clock report failed (``u_psum_ram`` ``clk1`` 0.638 ns from the port registers'
mean at ss, limit 0.5; port registers 0.681 ns from the mean of all registers, limit 0.3; both
after the clock-wire repair). The flow-correlation record and the views were still running when
this record was written and are not reported here.

Next flow changes, from this run: re-balance the tree after the clock-wire repair (or give the
gated branch's far sinks their own leaves at the tree stage) instead of chaining repair buffers;
a wire repair after the last antenna repair of global route; a third antenna round in detailed
route; tie nets named apart from their cells at placement; ties for pins on a core-boundary edge
placed at the macro's nearer side by rule; an ECO that routes the changed nets with every other
net held.
