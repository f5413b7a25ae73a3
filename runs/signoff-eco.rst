Run of commit f237358: the ECO stage kept, the first complete run of the changed flow
=====================================================================================

``SIGNOFF_RECORD=1 make signoff THREADS=14`` in the clean clone of the run of commit 96290db
(beside the locked limits), pulled to commit f237358, on 2026-12-22/23. Every stage up to the
detailed route was reused by content hash from that clone's run of commit 96290db
(runs/signoff-antenna-allowance.rst), which built them from an empty build folder; the ECO, fill
and GDS stages, the sign-off run and the own checks ran at f237358. The ECO stage's attempts
that led to this commit are in runs/eco-first-attempt.rst (fifth to seventh attempts).

Steps (build/signoff/make_signoff.txt)::

   flow passed 3782 s
   signoff FAILED 1782 s
   floorplan passed 15 s
   clocks FAILED 37 s
   fourstate passed 4 s
   scan passed 361 s
   correlation FAILED 355 s
   views passed 943 s
   make signoff: 7279 s, 5 passed, 3 failed

(the flow step is the ECO stage, fill and GDS; the others reused their stages.)

ECO stage
---------

On its own extraction of the detailed-route database: setup +1.26 ns, hold -0.29 ns, 47 pins
over their slew limit. Repairs: 6 cells resized, 1 buffer, 162 hold buffers (margin 0.05 ns);
169 new or resized cells legalised; every net routed again from the guides, 0 violations at the
14th iteration; one antenna round (32 nets, 102 diodes), 0 violations and 0 antenna nets after
it. On the saved database: setup +1.26 ns, hold +0.04 ns, 48 pins over their slew limit.

Sign-off
--------

::

   SIGNOFF FAIL dunkeld_sse (not signed off): 26 passed; failed: slack; open: clocks,
   electrical; not applicable: frozen, rebuilt, levels, faults, record

- slack: 45 of 46 items pass; the one failure is ``fail pending/*: nothing fails under the
  pending row dunkeld_sse:slack: remove the row`` (the row of the detailed-route database of
  96290db). Setup +1.265 ns at ss, +4.042 tt, +4.862 ff in func; +1.777 ns at ss in shift. Hold
  +0.191 ns at ss, +0.053 tt, +0.012 ff (func and shift). The row is removed; then ``signoff
  run signoff/dunkeld_sse.toml --only slack,clocks,electrical -j 6 --out build/signoff/rows``
  on the same build gave ``PASS slack 45 of 45 items passed``, ``OPEN electrical 9 of 19``,
  ``OPEN clocks 15 of 16``, ``SIGNOFF PARTIAL dunkeld_sse (not signed off)``.
- clocks: 15 of 16; ``port_skew/func/ss_100C_1v60/clk: 0.59274 ns (at most 0.5),
  u_core_reset/second_q$_DFF_PN0_/CLK at 6.803, mean 6.21; 3 of 96 port registers over``. Clock
  slew 132.1 ps (passes).
- electrical: 9 of 19; slew over 0.75 ns at 48 pins at ss (14 tt, 6 ff); capacitance over the
  limit at 2 pins at ss (1 at tt): ``u_corr_seq/g_row[1].u_row/g_stream[1].value[30]$_DFF_P_/Q``
  186.6 fF (at most 102.5) and ``u_corr_seq/g_row[1].u_row/_0726_/Y`` 292.6 fF (at most 270.1).
- antenna (0 nets), routing (0 router violations), DRC (0), LVS, equivalence, gate-level
  simulation, bench, coverage, mutants (29 of 30; control 18 of 20; survivors 0, 94 and 99, as
  before), power, IR and the rest pass; record N/A (written to runs/signoff.csv with
  ``--record``).
- Figures: ``clk`` mean arrival at the port registers 6.210 ns at ss, 3.454 tt, 2.244 ff;
  ``ring_clk`` 2.035, 1.125 and 0.750 ns. Power 115.07 mW (macros 68.03); static IR drop
  0.046% (0.821 mV); 73,660 placed cells, 563,649 um2 of cells; 2,402,950 um of wire, 512,510
  vias.

The worst slew and capacitance pins, read in the routed database (``build/flow/8_fill.odb``;
wire lengths from ``dbWire.getLength``, the wire's course from ``dbWireDecoder``):

.. list-table::
   :header-rows: 1

   * - pin (slew at ss)
     - net
     - what the wire does
   * - ``hold15044/A`` 2.735 ns, ``_1219_/C`` 2.725 ns
     - ``u_corr_seq/g_row[1].u_row/g_stream[1].value[30]`` (flop output)
     - 979.5 um of wire for three pins within 70 um of one another (the flop, one of the ECO's
       hold buffers 52 um away, one gate 18 um away): a detour of the ECO's route of the
       changed net
   * - ``u_resampler/_0533_/B`` (and ``_0560_``, ``_0897_``) 2.151 ns
     - ``u_resampler/net12675``
     - driven by ``u_resampler/load_slew12675`` (``buf_12``, a slew-repair buffer) at y 28 um,
       in the strip between ``u_line_ram1`` (26 um above the core edge) and the die's south
       edge; its three loads stand 482 um north, above the macro. 2,769 um of wire round the
       macro.
   * - ``u_corr_seq/g_row[1].u_row/_0726_/Y`` 1.613 ns, 292.6 fF
     - ``u_corr_seq/g_row[1].u_row/_0357_``
     - 1,379.7 um of wire, 6 loads, two of them diodes of the ECO's antenna round
       (``ANTENNA_279``, ``ANTENNA_280``)
   * - ``clock_repair13283/A`` 1.115 ns
     - ``clk_pin_buffered12854`` (the ``clk`` root, after the port's buffer)
     - 1,895 um of wire for 871 um between its two pins: from the ``clk`` port at the mouth of
       the channel between ``u_ref_ram`` and ``u_line_ram1`` it runs west on met1 along the die's
       south edge to x 729 um, north up the channel between ``u_band_ram1`` and ``u_ref_ram``, and
       east to the repair buffer at the die's centre. Every ``clk`` sink's latency carries it.

The detailed-route database of 96290db had the same ``clk`` root wire and a worse case of the
same kind: ``u_blend/net9898`` (from ``u_blend/place9898`` at the north end of the 41 um channel
between ``u_line_ram0`` and ``u_fit_ram`` to two gates 435 um south) ran 2,115 um east on met1
along the 20 um strip north of ``u_fit_ram``, down the die's east edge and back west; the ECO's
route from the guides took it down the channel (448.7 um).

A count over the routed database (every signal and clock net whose wire is longer than twice
its pins' half-perimeter plus 200 um; a scratch script with the same odb API) found 11 nets. The
driver of one stands in an edge strip (``u_resampler/net12675`` above); the other ten stand in
the central band, seven of them named in ``u_corr_seq`` (``_0357_``, ``net9000`` of ``g_row[0]``,
``value[30]``, two gated clock roots ``clknet_0_u_corr_seq/g_row[1].u_row/g_stream[*].entry_clk``
with 1,048 and 774 um for 284 and 266 um). The ``clk`` root (1,895 um for 871 um) is just under
that threshold. So the misses come from two kinds of detour: a driver in a strip or channel
whose net goes round a macro (the floorplan's soft blockages keep the placer out of those
places, not the repair buffers or the legaliser), and routes round the crowded rows of
``u_corr_seq``.

The port-skew miss: ``u_core_reset/second_q`` and its leaf (``u_core_reset/first_q``, two
``u_line_ram1`` read1 registers and ``u_ref_ram``'s clock pin) hang at the die's south edge behind
a clock-wire repair pair: ``clock_repair13288`` at (1580, 605) um drives 1,017.5 um of wire down
the channel to ``clock_repair13287`` at (1660, 26) um, which drives the leaf buffer.

Own checks
----------

- floorplan: pass (44.82% at the start of placement, outline, macro rows, 70 soft blockages).
- clocks (placement wire estimate on the routed database): ``CLOCKS FAIL``; at ss the ``clk``
  port registers' mean is 5.466 ns (min 5.274, max 5.926), ``u_core_reset/second_q`` 0.460 ns
  from it (limit 0.3) and 0.501 ns from the mean of all 7,541 register pins (5.425 ns); the
  macro clock pins pass (0.430 ns at ``u_line_ram0`` ``clk1``, limit 0.5); at ff every item
  passes (port registers' mean 2.116 ns). ``ring_clk``: 2.008 ns at ss, 0.776 ns at ff.
- four-state simulation: ``FOURSTATE PASS``.
- scan shift through every chain of the routed netlist: ``SCAN PASS`` (361 s).
- flow correlation: ``CORRELATION FAIL``. Unit capacitance of met1 5.6% under the extraction
  (met2 +1.8%, met3 -0.4%, met4 +0.9%; resistance within 4.0%). Margins: floorplan 4.525 ns
  within 7.5, grt 0.125 within 0.3, route 0.001 within 0.1; placement 4.410 ns over 2.0 and
  clock tree 4.262 ns over 1.0, both at ``scan_out[1]``, then ``band_ready`` (2.579 and 2.516
  ns), ``swath_ready`` (2.486, 2.415) and ``stitch_data[*]`` (up to 2.321, 2.383): output ports.
  The cause first written here, launch clocks that the placement stage takes as ideal, does not
  hold: the paths, traced in runs/closure-traces.rst, lose the slack in a detoured port wire
  (``scan_out[1]``) and in hold buffers that the global-route stage adds (``band_ready``,
  ``stitch_data[5]``). The record's route stage reads the
  detailed-route database (``7_drt.odb``), not the ECO's.
- views: built from the routed database (one corner a session) and checked: ``check_views: 89
  passed, 0 failed``, ``VIEWS PASS``.

Probe: a new global route of the detoured nets
----------------------------------------------

In a scratch session on the ECO's database (``build/flow/7_eco.odb``, OpenROAD's Python API,
2 threads), four of the nets above (``u_resampler/net12675``, ``_0357_``, ``value[30]`` and the
``clk`` root) lost their wires and were marked for the router (``GlobalRouter.addDirtyNet``)
between ``global_route -start_incremental`` and ``-end_incremental``, both with
``-allow_congestion``. The incremental route ended within a second and the nets' guides were
the same as before (summed guide lengths 3,788, 2,139, 1,235 and 2,546 um). Whether the router
routed them the same way again or kept the old guides was not read; the probe gives no way
through yet.
