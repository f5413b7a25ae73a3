Dunkeld-SSE integration notes
=============================

``dunkeld_sse`` is one hard block on sky130hd (sky130_fd_sc_hd with eight macros from
sky130_sram_macros), built for a 75 MHz core clock at the slow corner. The swath and overlap band
enter on the west edge, the stitched swath leaves on the east edge, the register ring runs on the
north edge, and the core clock, core reset and test ports enter on the south edge. Signals are
routed on met1 to met4 only, and the supply is delivered on met5 straps. The abstract allows no
symmetry, so the block is placed in R0 with its edges facing as above.

The ports and registers are specified in the interface document, and the function, the clocks and
the resets in the specification. This document gives what the chip team needs to place, connect
and time the block. Figures marked "first full sign-off run" come from ``make signoff`` on a clean
checkout of commit a3b5de8 (the record "First full sign-off run"), and those marked "closure run"
from the run of the record "Closure pass to sign-off". Figures marked "views run" come
from ``make views`` and ``make check-views`` on that run's routed database. Both will be
refreshed from the final run, and the places where only the final run can give a figure are
marked "final run".

The block is not signed off. The release run (``make signoff`` on a clean clone of commit
7b9f7f3, the record "Release run") missed setup by 1.105 ns at ss on the half-cycle read of
``u_ref_ram`` ``dout0[28]``, the slew limit at 29 pins and the load limit at 4 pins at ss (worst at
that macro), and the clock slew limit at 8 clock pins at tt; the README lists each. Figures marked
"release run" come from that run; the insertion delays so marked come from the project's clock
report on its routed database, with wires estimated from placement, at ss and ff only.

Views
-----

``make views`` writes the hand-off views from the routed database (``build/flow/route/final.odb``)
into ``build/flow/views/``. It rebuilds no flow stage, so ``make route`` comes first. Each view is
a stage that reruns only when the content of its inputs changes. ``make check-views`` then checks
them (see Checks of the views).

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - file
     - content
   * - ``dunkeld_sse.gds``
     - the layout, as streamed by the flow
   * - ``dunkeld_sse.lef``
     - abstract: outline, signal pins with antenna areas, VPWR and VGND on met5, obstructions
   * - ``dunkeld_sse.v``
     - netlist without supplies and without fill and tap cells, for timing and simulation
   * - ``dunkeld_sse.pg.v``
     - netlist with supply connections and every cell, for LVS and power-aware simulation
   * - ``dunkeld_sse.<corner>.spef``
     - parasitics from OpenRCX at ``ss_100C_1v60`` (max rules), ``tt_025C_1v80`` (nominal rules)
       and ``ff_n40C_1v95`` (min rules)
   * - ``dunkeld_sse.<corner>.lib``
     - Liberty timing model at each of the three corners
   * - ``dunkeld_sse.func.sdc``, ``dunkeld_sse.shift.sdc``
     - the constraints of the two sign-off modes as the timer holds them, every value resolved
   * - ``pins.rst``
     - the pin table of this document

The parasitics are extracted with the kit's via resistances, as sign-off extracts them. The
views run's SPEF equals the sign-off SPEF of the first full sign-off run at all three corners, net
for net (only the divider character differs).

Each timing model is written in an OpenROAD session of its own, with that corner's cell library and
SPEF only, because a session with several corners loaded gives a fast model the slow
clock-to-output. The SRAMs have a typical view only, which serves all three corners. The models are
written from the block's constraints at the core period with ``scan_en`` and ``test_mode`` left
free, so they hold the arcs of both modes. They are written without the drivers and loads of the
ports, because write_timing_model counts the clock pin's driving cell into every arc and the SDC's
output load into each clock-to-output arc, on top of what the top adds. At tt, a model written with
them had a clk insertion 58 ps later and clock-to-output arcs about 120 ps later on the east edge.

The SDC files are written by the timer with the three corners loaded, so each port budget refers
to one register, the one nearest the mean clock arrival at every corner (see Clocks). They source
nothing and hold no variable. Apart from that reference register and the units of the loads, the
``func`` file equals the constraints that sign-off reads at ss.

Outline and pins
----------------

The outline is 2,484.46 um by 1,253.92 um, with its origin at the lower left corner, and the core
lies 10.12 um inside the west and east edges and 10.88 um inside the south and north edges. Every
signal pin is a rectangle on the outline's edge: 0.8 um deep on met3 on the west and east edges,
0.485 um deep on met2 on the north and south edges. The abstract blocks li1 to met4 over the whole
outline except for a window of one minimum spacing around each pin, so a top-level route reaches
a pin from outside the block only. met5 holds the supply pins and is open between them. Each
signal pin carries the gate area (inputs) or diffusion area (outputs) that its net reaches inside
the block, so that the top's antenna check sees it. The block's own wire from the pin is not
counted.

The table is written by ``flow/views_pins.tcl`` from the abstract, and ``make views`` leaves it in
``pins.rst``. Positions are the pin centres along their edge, y from the south edge on the west
and east edges and x from the west edge on the north and south edges. This copy comes from the
abstract of the views run.

.. list-table::
   :header-rows: 1

   * - pin
     - dir
     - group
     - side
     - layer
     - position (um)
   * - ``swath_data[0]``
     - input
     - west stream input
     - west
     - met3
     - 608.94
   * - ``swath_frame[0]``
     - input
     - west stream input
     - west
     - met3
     - 610.30
   * - ``band_data[5]``
     - input
     - west stream input
     - west
     - met3
     - 611.66
   * - ``swath_frame[1]``
     - input
     - west stream input
     - west
     - met3
     - 613.02
   * - ``band_valid``
     - input
     - west stream input
     - west
     - met3
     - 614.38
   * - ``band_data[7]``
     - input
     - west stream input
     - west
     - met3
     - 615.74
   * - ``band_data[2]``
     - input
     - west stream input
     - west
     - met3
     - 617.10
   * - ``swath_ready``
     - output
     - west stream output
     - west
     - met3
     - 618.46
   * - ``swath_data[7]``
     - input
     - west stream input
     - west
     - met3
     - 619.82
   * - ``swath_data[3]``
     - input
     - west stream input
     - west
     - met3
     - 621.18
   * - ``band_data[6]``
     - input
     - west stream input
     - west
     - met3
     - 622.54
   * - ``band_frame[0]``
     - input
     - west stream input
     - west
     - met3
     - 623.90
   * - ``swath_data[5]``
     - input
     - west stream input
     - west
     - met3
     - 625.26
   * - ``band_data[1]``
     - input
     - west stream input
     - west
     - met3
     - 626.62
   * - ``swath_data[2]``
     - input
     - west stream input
     - west
     - met3
     - 627.98
   * - ``band_data[3]``
     - input
     - west stream input
     - west
     - met3
     - 629.34
   * - ``band_data[4]``
     - input
     - west stream input
     - west
     - met3
     - 630.70
   * - ``swath_sof``
     - input
     - west stream input
     - west
     - met3
     - 632.06
   * - ``band_ready``
     - output
     - west stream output
     - west
     - met3
     - 633.42
   * - ``band_eol``
     - input
     - west stream input
     - west
     - met3
     - 634.78
   * - ``band_frame[1]``
     - input
     - west stream input
     - west
     - met3
     - 636.14
   * - ``swath_data[1]``
     - input
     - west stream input
     - west
     - met3
     - 637.50
   * - ``band_sof``
     - input
     - west stream input
     - west
     - met3
     - 638.86
   * - ``swath_data[4]``
     - input
     - west stream input
     - west
     - met3
     - 640.22
   * - ``swath_eol``
     - input
     - west stream input
     - west
     - met3
     - 641.58
   * - ``swath_data[6]``
     - input
     - west stream input
     - west
     - met3
     - 642.94
   * - ``swath_valid``
     - input
     - west stream input
     - west
     - met3
     - 644.30
   * - ``band_data[0]``
     - input
     - west stream input
     - west
     - met3
     - 645.66
   * - ``stitch_sof``
     - output
     - east stream output
     - east
     - met3
     - 619.82
   * - ``stitch_data[6]``
     - output
     - east stream output
     - east
     - met3
     - 621.18
   * - ``stitch_data[5]``
     - output
     - east stream output
     - east
     - met3
     - 622.54
   * - ``stitch_eol``
     - output
     - east stream output
     - east
     - met3
     - 623.90
   * - ``stitch_data[2]``
     - output
     - east stream output
     - east
     - met3
     - 625.26
   * - ``stitch_data[1]``
     - output
     - east stream output
     - east
     - met3
     - 626.62
   * - ``stitch_ready``
     - input
     - east stream input
     - east
     - met3
     - 627.98
   * - ``stitch_data[7]``
     - output
     - east stream output
     - east
     - met3
     - 629.34
   * - ``stitch_valid``
     - output
     - east stream output
     - east
     - met3
     - 630.70
   * - ``stitch_data[4]``
     - output
     - east stream output
     - east
     - met3
     - 632.06
   * - ``stitch_data[3]``
     - output
     - east stream output
     - east
     - met3
     - 633.42
   * - ``stitch_data[0]``
     - output
     - east stream output
     - east
     - met3
     - 634.78
   * - ``ring_in_data[0]``
     - input
     - ring input
     - north
     - met2
     - 1234.87
   * - ``ring_out_data[2]``
     - output
     - ring output
     - north
     - met2
     - 1235.79
   * - ``ring_in_data[4]``
     - input
     - ring input
     - north
     - met2
     - 1236.71
   * - ``ring_in_data[1]``
     - input
     - ring input
     - north
     - met2
     - 1237.63
   * - ``ring_out_data[6]``
     - output
     - ring output
     - north
     - met2
     - 1238.55
   * - ``ring_in_data[7]``
     - input
     - ring input
     - north
     - met2
     - 1239.47
   * - ``ring_in_data[6]``
     - input
     - ring input
     - north
     - met2
     - 1240.39
   * - ``ring_in_data[3]``
     - input
     - ring input
     - north
     - met2
     - 1241.31
   * - ``ring_out_data[1]``
     - output
     - ring output
     - north
     - met2
     - 1242.23
   * - ``ring_out_data[4]``
     - output
     - ring output
     - north
     - met2
     - 1243.15
   * - ``ring_in_data[2]``
     - input
     - ring input
     - north
     - met2
     - 1244.07
   * - ``ring_out_data[3]``
     - output
     - ring output
     - north
     - met2
     - 1244.99
   * - ``ring_in_data[5]``
     - input
     - ring input
     - north
     - met2
     - 1245.91
   * - ``ring_out_data[5]``
     - output
     - ring output
     - north
     - met2
     - 1246.83
   * - ``ring_in_valid``
     - input
     - ring input
     - north
     - met2
     - 1247.75
   * - ``ring_out_data[0]``
     - output
     - ring output
     - north
     - met2
     - 1248.67
   * - ``ring_out_data[7]``
     - output
     - ring output
     - north
     - met2
     - 1249.59
   * - ``ring_out_valid``
     - output
     - ring output
     - north
     - met2
     - 1250.51
   * - ``ring_rst_n``
     - input
     - reset
     - north
     - met2
     - 1251.43
   * - ``ring_clk``
     - input
     - clock
     - north
     - met2
     - 1252.35
   * - ``scan_out[4]``
     - output
     - test
     - south
     - met2
     - 1445.55
   * - ``scan_out[1]``
     - output
     - test
     - south
     - met2
     - 1446.47
   * - ``scan_out[3]``
     - output
     - test
     - south
     - met2
     - 1447.39
   * - ``scan_out[0]``
     - output
     - test
     - south
     - met2
     - 1448.31
   * - ``scan_out[7]``
     - output
     - test
     - south
     - met2
     - 1449.23
   * - ``scan_out[6]``
     - output
     - test
     - south
     - met2
     - 1450.15
   * - ``scan_out[2]``
     - output
     - test
     - south
     - met2
     - 1451.07
   * - ``scan_out[5]``
     - output
     - test
     - south
     - met2
     - 1451.99
   * - ``test_mode``
     - input
     - test
     - south
     - met2
     - 1452.91
   * - ``scan_en``
     - input
     - test
     - south
     - met2
     - 1453.83
   * - ``rst_n``
     - input
     - reset
     - south
     - met2
     - 1454.75
   * - ``clk``
     - input
     - clock
     - south
     - met2
     - 1455.67
   * - ``scan_in[0]``
     - input
     - test
     - south
     - met2
     - 1456.59
   * - ``scan_in[1]``
     - input
     - test
     - south
     - met2
     - 1457.51
   * - ``scan_in[2]``
     - input
     - test
     - south
     - met2
     - 1458.43
   * - ``scan_in[3]``
     - input
     - test
     - south
     - met2
     - 1459.35
   * - ``scan_in[4]``
     - input
     - test
     - south
     - met2
     - 1460.27
   * - ``scan_in[5]``
     - input
     - test
     - south
     - met2
     - 1461.19
   * - ``scan_in[6]``
     - input
     - test
     - south
     - met2
     - 1462.11
   * - ``scan_in[7]``
     - input
     - test
     - south
     - met2
     - 1463.03
   * - ``VGND``
     - inout
     - supply
     - top face
     - met5
     - 44 straps 1.60 um wide from x 10.12 to 2474.34, centres y 31.58 to 1218.38 at a 27.60 um
       pitch, and pieces x 1265.12 to 1735.92 at y 1225.70, x 1761.92 to 2474.34 at y 1225.70
   * - ``VPWR``
     - inout
     - supply
     - top face
     - met5
     - 45 straps 1.60 um wide from x 10.12 to 2474.34, centres y 17.78 to 1232.18 at a 27.60 um
       pitch

Power
-----

VPWR and VGND are the block's met5 straps, 1.6 um wide at a 27.6 um pitch for each net, running
east-west across the core from x = 10.12 um to 2,474.34 um. VPWR straps lie at y = 17.78 + 27.6 n
um (45 straps) and VGND straps half a pitch above them (44 straps, and one more near the north
edge in two pieces). Below them the block has met4 straps at the same pitch and met1 rails under
the cell rows, and the macros' met4 supply rings are joined to the met5 straps above them.

Because met5 is the top metal, the top-level grid cannot cross these pins with a higher layer. It
joins them on met5, either with its own met5 straps laid in line with the block's (same net, y and
width) across the block, or with met5 stubs from its met4 straps outside the block onto both ends
of every strap, through the 10 um margin between the outline and the core. Every strap must be
joined, at both ends where stubs are used.

The specification limits the static drop to 3% of the supply on each rail, measured from the
block's met5 pins. The drop of the top-level grid up to those pins adds to it, so the block's
share of the chip's budget is at most 3%.

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - run
   * - static drop on VPWR and VGND, every met5 strap fed over its whole length
     - 0.046% (0.82 mV of 1.8 V), limit 3%
     - first full sign-off run
   * - static drop with the feed points of the chosen top connection
     - final run
     - final run
   * - power at the sustained workload
     - 113.6 mW, of which 68.1 mW in the macros
     - first full sign-off run

The drop analysis took the power of the sustained workload, with 7.8 to 9.2 mW in each macro,
above the 5 mW that the specification assumes. It treats every strap as held at the supply along
its whole length, which holds only if the top lays its own straps over them. A strap fed at its
two ends alone drops by a further I R / 8 at its middle. With 114 mW spread evenly over the 45
VPWR straps (1.4 mA each) and 43.9 ohm for a 2,464 um met5 strap (0.0285 ohm per square), that is
about 7.7 mV (0.43%) if the met4 mesh below carried none of the current. This is an estimate, not
a run.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - pin
     - period in ``func``
     - period in ``shift``
   * - ``clk``
     - south edge, met2
     - 13.333 ns
     - 40 ns
   * - ``ring_clk``
     - north edge, met2
     - 40 ns
     - 40 ns

The two clocks are asynchronous. The insertion delay of each is its mean arrival at the port
registers (the registers behind the ports).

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
     - first full sign-off run
   * - ``ring_clk``
     - 2.022
     - 1.130
     - 0.758
     - first full sign-off run
   * - ``clk``
     - 4.889
     - 2.725
     - 1.787
     - closure run
   * - ``ring_clk``
     - 2.056
     - 1.140
     - 0.758
     - closure run
   * - ``clk``
     - 4.702
     - not read
     - 1.859
     - release run
   * - ``ring_clk``
     - 1.920
     - not read
     - 0.750
     - release run
   * - ``clk``
     - 6.210
     - 3.454
     - 2.244
     - run of commit f237358 (sign-off, extracted)
   * - ``ring_clk``
     - 2.035
     - 1.125
     - 0.750
     - run of commit f237358 (sign-off, extracted)

These arrivals include the sky130_fd_sc_hd__buf_2 that the constraints put on every input as its
driver, the clock pins included. The views run measured the same means from its own SPEF.

Every port budget counts from the block's mean clock arrival at its port registers, not from the
edge at the clock pin. West inputs have 6.0 ns, ``stitch_ready`` and every core output 6.7 ns, the
ring ports 20 ns against ``ring_clk`` and the scan ports 4.0 ns, all with minimum delays of 0 ns.
At ss, a west input must therefore be valid at its pin about 4.393 + 6.0 = 10.393 ns after the
``clk`` edge at the clock pin at the latest, and may change no earlier than about 4.393 ns after
that edge. The top gives a block port the whole budget when its own register at the other end is
clocked at the same time as the block's port registers, so it balances its tree to the block's
insertion delay.

The Liberty models hold the insertion delay in their arcs, so a top that times the block with a
model adds no latency at the block's clock pins. Their clock-tree-path arcs give the earliest and
latest clock sink inside the block for the top's clock tree. They have no input driver, so they
lie a few tens of picoseconds below the sign-off figures above.

.. list-table::
   :header-rows: 1

   * - clock
     - earliest and latest sink (rising edge), ss
     - tt
     - ff
   * - ``clk``
     - 4.056, 5.282 ns
     - 2.280, 2.990 ns
     - 1.492, 1.930 ns
   * - ``ring_clk``
     - 1.766, 2.006 ns
     - 0.985, 1.128 ns
     - 0.662, 0.757 ns

These come from the views run.

Port timing in the models
-------------------------

The models give a setup and a hold requirement for every input against each clock that captures
it, and a clock-to-output for every output, all counted from the clock edge at the block's clock
pin. The table gives the worst port of each group at the interface loads (20 fF, and 50 fF on the
east edge). A negative setup requirement means that the data may arrive after the edge at the pin,
because the block's clock arrives later still.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - group and clock
     - ss (ns)
     - tt (ns)
     - ff (ns)
   * - west stream inputs at ``clk``, setup / hold
     - -1.418 / 3.507
     - -1.036 / 2.006
     - -0.711 / 1.324
   * - ``stitch_ready`` at ``clk``, setup / hold
     - -0.519 / 3.086
     - -0.525 / 1.776
     - -0.446 / 1.180
   * - ring inputs at ``ring_clk``, setup / hold
     - 0.262 / 0.674
     - 0.041 / 0.411
     - -0.024 / 0.310
   * - ``scan_en``, ``test_mode``, ``scan_in[6:0]`` at ``clk``, setup / hold
     - 4.162 / 3.641
     - 2.125 / 2.033
     - 1.389 / 1.331
   * - ``scan_en``, ``test_mode``, ``scan_in[7]`` at ``ring_clk``, setup / hold
     - 5.437 / 1.375
     - 2.856 / 0.748
     - 1.845 / 0.485
   * - ``rst_n`` at ``clk``, release setup
     - 0.295
     - 0.152
     - 0.105
   * - ``ring_rst_n`` at ``ring_clk``, release setup
     - 1.049
     - 0.584
     - 0.366
   * - west stream outputs from ``clk``, earliest / latest
     - 5.356 / 5.436
     - 2.955 / 2.981
     - 1.933 / 1.951
   * - east stream outputs from ``clk``, earliest / latest
     - 5.579 / 6.206
     - 3.085 / 3.382
     - 2.018 / 2.185
   * - ring outputs from ``ring_clk``, earliest / latest
     - 3.139 / 5.385
     - 1.687 / 2.896
     - 1.112 / 1.878
   * - ``scan_out[6:0]`` from ``clk``, earliest / latest
     - 5.452 / 6.728
     - 3.024 / 3.715
     - 1.986 / 2.437
   * - ``scan_out[7]`` from ``ring_clk``, earliest / latest
     - 3.426 / 3.515
     - 1.870 / 1.890
     - 1.240 / 1.241

These come from the views run. The arcs carry no on-chip variation: the top applies its own
derate. The block's constraints also derate the SRAM cells by 10% for their typical-only views,
which a model cannot carry. At ss the worst paths of ``scan_en`` and ``test_mode`` end at clock
gates and flops, not at a macro, and the stream and ring inputs meet registers first. Each
clock-to-output arc has one table, taken from the latest path, which serves early analysis too.
The arcs assume a sharp edge at every input pin, so the top's slew at a pin is not reflected in
the first gate behind it.

Checks of the views
~~~~~~~~~~~~~~~~~~~

``make check-views`` checks the views at every corner and ends with ``VIEWS PASS`` or ``VIEWS
FAIL``. It requires every file of the table under Views but the pin table to be present and not
empty. It reads the netlist and the SPEF of each corner into OpenROAD and requires a D_NET for
every net of two pins or more and no unannotated driver of a net. It reads the abstract, requires
its pins to be the netlist's ports, on the outline's edge, with VPWR and VGND on met5, and met1 to
met4 blocked over the outline but for the pin windows. It puts each corner's model in a wrapper
that only connects the ports, on the abstract, and compares every port's setup and hold
requirement and clock-to-output with the flat timing of the netlist with that corner's SPEF, under
the same constraints and loads. Each must be within 20 ps or 2%, whichever is larger. A missing
file, a line of a result file that it cannot parse, or any warning or error in a session's log
fails it.

In the views run every check passed (89 lines). The setup and hold requirements matched the flat
timing to 0.005 ps, as they must, since a model stores the timer's own figures. There the check
guards against a model of the wrong corner, constraints or drivers. The models' clock-to-output lay above the flat timing by up to 44 ps at ss,
27 ps at tt and 20 ps at ff, on the ring outputs and within the limit, because a model takes the
internal wire to the pin as a lumped load where the flat timing sees its resistance.

In the release run the check failed four items on the ring outputs (the model up to 107 ps late
at ss, 66 ps at tt, 49 ps at ff): their buffers stood up to 490 um from their pins, and the model
carries that wire as the output pin's capacitance (0.036 to 0.119 pF). The flow now puts the
buffer of each functional output beside its pin. On the run of commit 7c54a8f every check passed
(89 lines); ``ring_out_data[2]`` read 3.674 ns in the model against 3.659 ns flat at ss. On the
run of commit f237358 (the README's latest complete run) every check passed again (89 lines). The other figures of this document marked "release run" are not
refreshed from that run.

Resets
------

``rst_n`` resets the core (``clk``) and ``ring_rst_n`` the ring slice (``ring_clk``). Both are
active low, asserted asynchronously and released through a two-flop synchronizer in their own
domain, so the logic leaves reset at the second rising edge of its clock after the pin rises. The
constraints bound each reset from its pin within 13.0 ns (one core period) and check no hold on it,
and the models give each reset a setup requirement for its release.

The two resets are independent and may be released in either order. No port accepts a transfer
while the logic behind it is in reset. Once both have left reset, the ring side sends the control
set to the core, and until the set has arrived each stream input takes at most the two beats that
its buffer holds. The core starts processing them only once the set is in force. After the later
of the two releases, the copies of control and status agree within 16 ``ring_clk`` cycles.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - reset alone
     - effect
   * - ``rst_n``
     - Clears every ``clk`` register: the streams, line and patch counters, the offset in force,
       the column fit, the status counts and the sticky flags. ``swath_ready``, ``band_ready`` and
       ``stitch_valid`` are low from assertion until the reset has ended, so a beat offered during
       reset is not taken and a stitched beat waiting for ``stitch_ready`` is lost. The ring keeps
       forwarding and serving packets. Afterwards the ring side resends its control set, the core
       sends its status once (FLAGS clear), and the streams realign on their next frame markers.
   * - ``ring_rst_n``
     - Clears the ring side: CONTROL and MANUAL_OFFSET return to their reset values, the ring copy
       of status is cleared, ``ring_out_valid`` and ``ring_out_data`` are low, and a packet in
       flight is lost. The pixel streams are not stopped. Afterwards the ring side sends its
       control set (now the defaults) to the core and the core sends its status again. A packet
       already under way when the reset ends, or starting in the first cycle after it, passes
       unserved.

Test
----

The block is full scan with eight chains. ``scan_in[n]`` and ``scan_out[n]`` are the ends of chain
n. Chains 0 to 6 shift on ``clk`` and chain 7 on ``ring_clk``, so that no chain crosses clocks.

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - flops each
   * - 0 to 5
     - ``clk``
     - 1,078
   * - 6
     - ``clk``
     - 1,073
   * - 7
     - ``ring_clk``
     - 205

The lengths are those of the routed database of the first full sign-off run, whose scan shift
simulation shifted every chain through without inversion.

In shift, ``test_mode`` and ``scan_en`` are high and both clocks run at 40 ns. ``scan_en`` selects
the scan input of every flop, forces every clock gate open and holds the chip selects of all eight
SRAMs off. ``test_mode`` bypasses both reset synchronizers, so the reset pins act directly and are
to be held high while shifting. The scan ports are budgeted at 4.0 ns outside the block, against
``clk`` for chains 0 to 6 and ``ring_clk`` for chain 7. Sign-off times ``func`` (``scan_en`` and
``test_mode`` low) and ``shift``, which both hold the two pins constant. Capture, with ``test_mode``
high and ``scan_en`` low, is no sign-off mode. The flow's constraints leave both pins free, and
the flow times their paths into the flops and clock gates of ``clk`` and of ``ring_clk`` with a
40 ns setup bound (the shift period) and the 0 ns hold budget outside the block, so its hold
repair covers them. The models hold these arcs too (Port timing in the models).

Estimates and what was not checked
----------------------------------

Every path to and from an SRAM rests on the macros' typical view at all three corners, with a 10%
derate, and is an estimate. The static drop rests on the macros' power at the workload and on the
feed points stated under Power. The figures of this document come from the first full sign-off
run and the views built from it, not from the final run.

The views have not been used by a top-level flow. In particular, no top-level router has reached
the pins through the abstract's windows, no top-level antenna check has used the abstract's
antenna areas (which leave out the block's own wire from each pin), no top-level hold analysis has
used the models, and the SDC files have been read by OpenROAD only. The GDS is the flow's stream
and was not compared with the abstract.
