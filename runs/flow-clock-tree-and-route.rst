Clock tree and global route
===========================

The stages after detailed placement were brought up on the 6-lane netlist of commit 81b5dd8
(``make global-route``, 8 threads): the clock tree (``flow/cts.tcl``), global route
(``flow/global_route.tcl``), and the detailed route, fill and GDS stages that follow them. Slack is
at ss for setup and ff for hold, with placement parasitics at the clock tree and global-route
parasitics at global route. Latencies are at ss, as the arrival at each register's clock pin.

Clock tree
----------

The SRAM clock pins are taken off the clock net before the tree is built and joined afterwards
to the leaf net of the nearest register on the same, ungated clock net, so that each macro is
clocked with the registers beside it. The tree builder otherwise gives macros a tree of their
own.

The first tree used the tree builder's own balance of the 87 clock gates. It puts the gates on a
tree of their own and delays the root of the free registers' tree to match its estimate of the
gated branches::

   [INFO CTS-0011]  Clock net "clk" for macros has 83 sinks.
   [INFO CTS-0011]  Clock net "clk_regs" for registers has 2751 sinks.
   [INFO CTS-0033] Balancing latency for clock clk
   [INFO CTS-0036]  inserted 60 delay buffers

The estimate missed. The free registers arrived at 4.89 to 5.18 ns (10th to 90th percentile) and
the gated ones at 3.94 to 5.35 ns; per gate, its registers' mean lay from 1.32 ns early to 0.68 ns
late against the free registers' mean. Hold before repair was -1.12 ns (a scan path between two
gated branches), and repair took 946 hold buffers. The port registers of ``u_out_fifo`` lay 0.45 ns
after the mean that the port budgets count from, and the scan outputs' last flops 1.13 ns before
it. The clock port itself drove both roots, each placed at the middle of its sinks a millimetre
away, with a 1.9 ns slew at ``clk`` against the 0.75 ns limit.

Fix, in ``flow/cts.tcl``: a ``clkbuf_16`` at each clock pin after the tree (the tree builder skips
a net that a buffer already drives, CTS-0105), the tree builder's delay buffers removed, a chain
of ``clkbuf_2`` in front of the free tree's root up to the latest gated branch, and a chain in
front of each gate up to the free registers' mean, each sized from the step of one buffer.

.. list-table::
   :header-rows: 1

   * - clock tree
     - gate lag (ns)
     - free, gated (ns, p10 to p90)
     - port registers from the mean
     - setup, hold before repair (ns)
     - hold buffers
   * - tree builder's balance
     - -0.68 to +1.32
     - 4.89-5.18, 3.94-5.35
     - up to 1.13 ns
     - +1.09, -1.12
     - 946
   * - balanced by hand
     - -0.25 to +0.10
     - 4.66-4.95, 4.57-4.88
     - 2 of 99 beyond 0.3 ns (0.42)
     - +1.58, -0.16
     - 264

Global route
------------

Layer adjustments are set in the global-route stage only (met1 0.45, met2 0.35, met3 and met4
0.1), so the placer never sees them. On the placement of the balanced tree the router did not
clear its overflow: 1,271 after 5 extra iterations in a trial, and still overflowing after 40 of
50 in the stage, which was stopped::

   met1            175384        101305           57.76%             2 /  1 / 253
   met2            184849         94338           51.04%             1 /  3 / 695
   met3            203518        100862           49.56%             2 /  1 / 191
   met4            127552         23904           18.74%             1 /  3 / 132
   Total           691303        320409           46.35%             6 /  8 / 1271

Most overflow lay over the macros themselves (332 gcells over ``u_fit_ram``, 295 over
``u_band_ram0``, 133 over ``u_line_ram0``), on nets such as ``u_blend/net12940`` from a buffer in
the gap between ``u_fit_ram`` and the north core edge to cells south of the macro. The placer had
filled the gaps between the macros' outer edges and the core edge with ordinary logic, which
reaches the central band only around the macro: 473 cells north of ``u_fit_ram`` (27 of them its
read registers), 502 north of ``u_line_ram0``, 425 east of ``u_fit_ram``, 344 west of
``u_band_ram0``, 771 and 585 south of ``u_line_ram1`` and ``u_line_ram2``.

Fix, in ``flow/floorplan.tcl`` (an earlier stage): soft blockages over those gaps, like the
channels', open only beside the pins of the facing edge. With the openings reaching the whole
gap, the cells there fell to 380, 213, 2, 9, 283 and 93, but the logic of ``u_blend`` still filled
the gap north of ``u_fit_ram``, whose 32 read-data pins span 390 um, and the trial route overflowed
1,608 gcells, 944 of them over ``u_fit_ram``. The openings now reach only two rows into each north
and south gap, enough for the read registers, and the rows farther out are blocked whole.

A fence for the read registers (an exclusive region) was tried first and failed in global
placement: the placer counted every blockage of the core as fixed area inside each small region::

   [INFO GPL-0017] Fixed instances area:        89114.218 um^2
   [ERROR GPL-0304] RePlAce diverged at initial iteration with steplength being -nan.

Final run
---------

With the outer rows blocked whole, the gaps held 33 cells north of ``u_fit_ram`` (its read
registers), 5 north of ``u_line_ram0``, 8 and 10 south of the line RAMs and 58 east of
``u_line_ram2``. The router cleared its overflow after 25 extra iterations::

   met1            175672        102576           58.39%             0 /  0 /  0
   met2            184849         92703           50.15%             0 /  0 /  0
   met3            203518         94256           46.31%             0 /  0 /  0
   met4            127552         20670           16.21%             0 /  0 /  0

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS, TNS (ns)
     - hold (ns)
     - notes
     - time
   * - global placement
     - +1.87, 0
     -
     -
     - 6.7 min
   * - detailed placement
     - +1.82, 0
     - +0.12
     -
     - 1.7 min
   * - clock tree, before repair
     - +1.57, 0
     - -0.06
     - gate lag -1.07 to +0.30 ns, after 409 delay buffers -0.19 to +0.10 ns
     -
   * - clock tree
     - +1.60, 0
     - +0.02
     - 185 hold buffers; free 4.47-4.69 ns, gated 4.43-4.70 ns, port registers within 0.27 ns of the mean
     - 5.4 min
   * - global route, routed
     - -0.78, -2.26
     - -1.88 (TNS -118.41)
     - 309 slew and 19 capacitance violations
     -
   * - global route
     - +0.29, 0
     - -0.07 (TNS -0.28)
     - 204 buffers, 276 resized, 274 hold buffers, 11 diodes, no antenna violation
     - 8.1 min

The routed parasitics cost 2.4 ns of setup slack against the clock-tree stage's estimate, far more
than its 0.35 ns margin; the loss was in slew (long nets of weak drivers), which wire repair
recovered. The correlation run still has to set the margins.

Open
----

- After global route 542 pins exceed the 0.75 ns slew limit (222 of them diode pins on nets that
  already did), 44 drivers exceed the fanout limit of 16 and one the capacitance limit. Wire
  repair runs before hold repair and antenna repair, and nothing repairs the nets that those two
  touch. Clock-gate enables are among them: ``u_blend/u_corr_gate`` stands in the channel west of
  ``u_fit_ram``, 350 um from its enable driver (2.38 ns slew).
- Hold after global route is -0.07 ns on a few endpoints that repair left.
- Only the tree builder's delay buffers with a name at the top level are removed; those it names
  inside a module (``u_column_fit/delaybuf_10_clk``) stay, though the gate balance is measured and
  met with them in place.
