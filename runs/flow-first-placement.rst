First placement of the full RTL
===============================

The flow was run from synthesis through detailed placement on the 6-lane netlist of commit
177540c (``make ci-flow`` then ``make image``, 8 threads). The flow constraints
``constraints/dunkeld_sse.sdc`` could not be read by OpenROAD::

   [ERROR STA-0100] unsupported object type Pin.
   Error: dunkeld_sse.sdc, 81 STA-0100

(``set_max_transition`` on the SRAM input pins), so the run used a provisional SDC kept outside
the repository: ``clk`` at 13.333 ns and ``ring_clk`` at 40 ns, 0.4 ns setup and 0.05 ns hold
uncertainty, the two clocks asynchronous, the port budgets of the limits as plain input and output
delays, ``buf_2`` drivers, 20 and 50 fF loads and 5% derates. With the one line taken out, the
flow SDC reads cleanly, and the run must be repeated with it.

Figures
-------

Synthesis ran the OpenROAD-flow-scripts step with ``flow/config.mk``: hierarchical, ``ABC_AREA =
1``, an empty ``ADDER_MAP_FILE``, ``SYNTH_ARGS = -noabc`` and an ABC target of 6,667 ps (half
the core period, since ABC maps with the typical library).

.. list-table::
   :header-rows: 1

   * - stage
     - result
     - time
   * - synthesis
     - 64,510 cells, 2,365,139 um2 with the macros (426,453 um2 of cells)
     - 1.7 min
   * - floorplan
     - core 2,464.22 x 1,232.16 um, die 2,484.46 x 1,253.92 um, no macro turned, 13,575 taps
     - 0.5 min
   * - scan replacement
     - 7,746 flops: 6,255 ``sdfxtp_1``, 1,459 ``sdfrtp_1``, 32 ``sdfstp_1``
     - 0.1 min
   * - power grid
     - both supplies connected (check_power_grid)
     - 0.2 min
   * - global placement
     - 534,766 um2 placed; chains 7 x 1,073 to 1,078 flops on ``clk``, 205 on ``ring_clk``; WNS -0.17 ns
     - 5.0 min
   * - detailed placement
     - WNS +0.76 ns, TNS 0, hold +0.07 ns, 2,436,206 um2 with the macros
     - 1.6 min

The set-up written from the kit excluded 64 cells (the kit's own list, enable flops, plain clock
gates and every ``_0`` drive) and held back 9 delay cells until hold repair; the clock-tree list
has ``clkbuf`` and ``clkinv`` of drives 2 to 16. Unit R and C per layer come from the slow
extraction rules (``rules.openrcx.sky130A.max.calibre``) for a wire with neighbours on every other
track, over the layer below and under the layer above:

.. list-table::
   :header-rows: 1

   * - layer
     - R (ohm/um)
     - C (fF/um)
   * - met1
     - 1.665
     - 0.219
   * - met2
     - 1.665
     - 0.192
   * - met3
     - 0.232
     - 0.254
   * - met4
     - 0.232
     - 0.221
   * - met5
     - 0.024
     - 0.306

The resistance is the value OpenRCX applies with these rules, checked on a test layout of straight
1,000 um wires (1,664.9 ohm on met1 and met2, 232.3 ohm on met3 and met4); the capacitance of a
wire between two neighbours was likewise 2 x (coupling + fringe) of the rules' row. Placement
estimates take the mean of met2 and met3 for signals and of met3 and met4 for clocks. Setup margins
are 1.0, 0.6, 0.35, 0.2 and 0.1 ns for floorplan, placement, clock tree, global and detailed
route, until the correlation run sets them.

Starting utilization was 44.82% (491,937 um2 of cells, scan twins and taps over 1,097,627 um2).
The rows (2,431 and 2,407 um) fit the 2,464 um core, so every macro stands upright, R0 in the north
row and MX in the south row. Slack is at ss with placement parasitics and ideal clocks, hold at
ff. The layout picture is ``dunkeld_sse_placed.png``.

Decisions
---------

Fanout trees. Scan enable, the core reset and the broadcast registers are buffered into trees of
at most 16 loads before placement, with the delay cells held back (see the trial floorplan
record). Before this, the scan enable daisy chain alone cost 10 ns.

No rebuffering in the placement repair. On the netlist of commit c072ca7, ``repair_timing`` at
placement strung 97 ``buf_1`` (``rebuffer*``) on one path of the stream control and ended at
-2.15 ns. With those buffers removed the same database measured -0.46 ns (TNS -14.68 to -1.60 ns),
so the placement stage repairs with sizing, pin swaps and cloning only (``-skip_buffering``); long
wires are buffered by ``repair_design``.

Congestion
----------

A trial global route of the placed database (not a flow stage; layer adjustment 0.2 on met1 to
met4, clocks not yet built) finished with overflow::

   met1            264204        137091           51.89%             1 /  0 / 48
   met2            231880         97651           42.11%             0 /  4 / 140
   met3            179305         59445           33.15%             1 /  1 / 14
   met4            105036         10465            9.96%             0 /  2 / 19
   Total           780425        304652           39.04%             2 /  7 / 221

The overflow lies at macro edges: gcells of zero capacity beside the pins of ``u_fit_ram`` and
``u_line_ram0``, and the gap strip over ``u_line_ram0``. With global-route parasitics the worst
slack fell from +0.76 to -0.47 ns (one endpoint), a loss of 1.23 ns against the 0.6 ns margin of
the placement stage.

Open
----

- The flow SDC must be readable by OpenROAD before ci-flow can pass with it.
- The placement margin (0.6 ns) is below the 1.23 ns seen from placement to global route; the
  correlation run sets the margins.
- The overflow at the macro pin edges is for the routing stage.
- The cell count is 1.7 times the plan's 37,000; the trial synthesis record gives the breakdown.
