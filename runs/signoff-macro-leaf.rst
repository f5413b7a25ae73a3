Macro clock pins on leaves of their own, and the port registers' late leaf
==========================================================================

Runs of 2026-12-23, on the machine of the run of commit 7c1c60f (15 cores).

The change (commits 96648c4 and 805ed41)
----------------------------------------

At the clock-tree stage each SRAM clock pin joins the leaf net of its nearest register. A pin
further than 200 um from every register now gets a leaf of its own: the pin moves to the net
that feeds that leaf's buffer, and a ``clkbuf_16`` inserted beside the driver of that net drives
it, so that the long wire to the pin lies on the new buffer's output alone and the pin is one
buffer below that net, as the leaf's registers are. 200 um is the reach beyond which the
global-route stage's clock-wire repair gives a load a pair of buffers. The cause was traced on
the run of 7c1c60f (runs/signoff-eco-rounds.rst): ``u_line_ram0/u_macro/clk1``, 202.4 um from
its nearest register, hung on ``clknet_leaf_130_clk_regs`` in the north edge strip and came
behind that leaf's buffer and a repair pair, 0.774 ns after the port registers' mean at ss.
The first try stopped on EST-0104 in ``insert_buffer`` after the pin's move by odb; 805ed41
makes the placement estimate again before it.

Trial run (clean clone of 805ed41, 8 threads)
---------------------------------------------

``THREADS=14 make signoff`` in a clean clone of commit 805ed41 beside the locked limits, with
the build folder of the run of 7c1c60f copied in. The Makefile's ``THREADS := 8`` overrides the
environment, so every stage ran at 8 threads; the floorplan, scan, grid, global and detailed
placement stages were rebuilt at 8 threads by the first try (which then stopped on EST-0104) and
their databases are byte for byte those of the run of 7c1c60f (md5 of ``2_1_floorplan.odb``,
``4_1_global_place.odb`` and ``4_2_detail_place.odb`` compared). The clock-tree stage and all
after it ran again. The flow step ended after 10,601 s (fill and GDS built); the sign-off step
was stopped as it began, so nothing below is a sign-off figure.

Clock-tree stage: five pins got leaves of their own, ``u_line_ram0`` ``clk1`` and the four
``clk1`` pins whose chip select is tied off (``u_band_ram0``, 541.7 um from a register;
``u_band_ram1``, 298.8; ``u_psum_ram``, 209.1; ``u_ref_ram``, 219.9)::

   cts: u_line_ram0/u_macro/clk1 on a leaf of its own below clknet_5_18_0_clk_regs, its buffer beside clkbuf_5_18_0_clk_regs at (1904.3, 806.9) um

The stage's figures equal those of the run of 7c1c60f: worst setup +1.52 ns and hold +0.03 ns
after its repair, gate lags from -1.010 to 0.363 ns before balancing, 313 delay buffers.

.. list-table::
   :header-rows: 1

   * - figure
     - run of 7c1c60f (14 threads)
     - trial (8 threads)
   * - global route: clock nets split in the three repair rounds; buffer pairs
     - 14, 6, 1; 13
     - 12, 3, 0; 9
   * - global route: gate lags before balancing again; delay buffers
     - -0.737 to 0.326 ns; 138
     - -0.747 to 0.287 ns; 138
   * - global route: pins over the slew limit after the antenna repair, the second repair, the last wire repair
     - 308, 128, 105
     - 334, 197, 73
   * - whole global routes of the stage that left overflow
     - 0
     - 0
   * - global route: worst setup and hold slack at the stage's end
     - +0.29, -0.09 ns
     - +0.12, -0.05 ns
   * - clock report on the global-route database (placement estimate): port registers; macros
     - 0.334 ns (8 of 96 over); 0.746 ns at ``u_line_ram0`` ``clk1``
     - 0.333 ns (8 of 96 over); 0.256 ns at ``u_line_ram1`` ``clk0`` (pass)
   * - detailed route: violations after the first pass; passes to 0
     - 38,865; 0 at the end
     - 38,691; 0 at the end (34 passes logged)
   * - ECO round 1 on its extraction of the detailed route: setup, hold, slew pins
     - +0.61, -0.08 ns, 20
     - +0.47, -0.05 ns, 35
   * - ECO round 1 after its route, on its own extraction: setup, hold, slew pins
     - +0.62, +0.04 ns, 2
     - +0.51, +0.04 ns, 40
   * - ECO round 2 after its route, on its own extraction: setup, hold, slew pins
     - +0.58, +0.05 ns, 2 (not kept)
     - +0.43, +0.05 ns, 30
   * - own clock report on the ECO round-1 database with its extraction (``CLOCK_EXTRACT_STAGE=7_eco``)
     - (on the filled database) port registers 0.303 ns, ``u_line_ram0`` ``clk1`` 0.774 ns: ``CLOCKS FAIL``
     - port registers 0.291 ns, macros 0.352 ns at ``u_line_ram1`` ``clk0``: ``CLOCKS PASS``

The clock report on the trial's ECO round-1 database (4 threads, 93 s)::

   PASS ss clk port registers: 96 pins, mean 5.179, min 4.935, max 5.469 ns
   PASS ss clk macros: 12 pins, mean 5.077, min 4.826, max 5.433 ns
   PASS ss clk port register skew: 0.291 ns from the port registers' mean, limit 0.300 ns, at u_out_fifo/read_ptr[0]$_DFFE_PN0P_/CLK; 0 of 96 over
   PASS ss clk macro skew: 0.352 ns from the port registers' mean, limit 0.500 ns, at u_line_ram1/u_macro/clk0; 0 of 12 over
   PASS ff clk macro skew: 0.124 ns from the port registers' mean, limit 0.500 ns, at u_line_ram0/u_macro/clk0; 0 of 12 over
   CLOCKS PASS

So the change takes the macro miss at its cause: ``u_line_ram0`` ``clk1`` no longer sets the
macro item (from 0.746 to 0.256 ns on the global-route estimate). The port-register item passes
on this database by 9 ps, and it is the same leaf as before (below).

The ECO round 1 of the trial left 40 pins over the slew limit after its route (2 in the run of
7c1c60f), among them ``wire14713/X`` (a buffer of the round's own wire repair, 2.36 ns, 0.13 pF
for 0.08), ``u_ring/u_packet/in_data_q[0]/Q`` (1.12 ns), the reset net of ``u_ring/u_packet``
(``place9646/X``, 0.95 ns at 13 ``RESET_B`` pins) and ``u_peak/_4962_/Y`` (0.89 ns). The
``u_ring/u_packet`` pins lie in the region below the pin edge of ``u_line_ram0`` where the
electrical miss of the runs of 25612b7 and 7c1c60f arose (runs/signoff-eco-rounds.rst); the
positions of the other nets were not read. Round 2 repaired the 40 pins on the wires before its
route (11 cells new or resized), routed to 0 violations and on its own extraction read +0.43 ns
setup, +0.05 ns hold and 30 pins over the slew limit, the worst ``place11314/A`` and the antenna
diodes on its net at 2.12 ns (``wire14713``'s net again). The round choice kept round 2::

   eco: 7_eco: 41 pins over their slew or capacitance limits, worst slew and capacitance slack over the limit -2.152 and -0.591, setup 0.510 ns, hold 0.043 ns
   eco: 7_eco2: 31 pins over their slew or capacitance limits, worst slew and capacitance slack over the limit -1.830 and -0.421, setup 0.426 ns, hold 0.049 ns
   eco: 7_eco2 goes on to fill

The clock report was not run on the filled database of round 2.
The change itself touches no data net: the data nets differ from those of the run of 7c1c60f
only through the clock-tree stage's legalisation of five buffers and the routes that follow,
which is how sensitive the ECO's route in that region is. With the ECO's outcome worse, the
change was taken back on main and kept on the branch ``trial-macro-leaf``.

Trace: the port registers' late leaf (run of 7c1c60f)
----------------------------------------------------

On the filled database of the run of 7c1c60f with its ss extraction (scratch session, 3
threads), the latest port registers, ``u_out_fifo/read_ptr[0]`` to ``[4]`` and
``out_data[2]``, ``[5]``, ``[6]``, are on ``clknet_leaf_199_clk_regs``; its buffer is fed from
``clkbuf_5_22_0_clk_regs`` through the global-route stage's clock-wire repair buffer
``clock_repair13551`` (0.458 ns at ss on the rising edge, 6 loads), a stage that the
neighbouring ``u_out_fifo`` leaves 192 and 193 do not have; their registers arrive 0.29 to 0.32
ns earlier. Class: a clock-wire repair buffer at the global-route stage adds a stage above one
leaf, and the gate balancing after that repair balances only the gated branches, not the free
leaves against each other. Not changed in any run.

Read: cell density beside the SRAM pin edges (run of 7c1c60f)
-------------------------------------------------------------

On the detailed-placement database of the run of 7c1c60f (scratch session), the share of the
area covered by standard cells (taps left out) in bands along each macro's pin edge, over the
macro's width, at 0 to 15, 15 to 30 and 30 to 60 um from the edge; the central band (y 550 to
650 um, the core's width) reads 0.56:

.. list-table::
   :header-rows: 1

   * - macro
     - 0-15 um
     - 15-30 um
     - 30-60 um
   * - ``u_line_ram0``
     - 0.26
     - 0.60
     - 0.62
   * - ``u_fit_ram``
     - 0.24
     - 0.54
     - 0.54
   * - ``u_band_ram0``
     - 0.27
     - 0.52
     - 0.51
   * - ``u_psum_ram``
     - 0.28
     - 0.45
     - 0.52
   * - ``u_band_ram1``
     - 0.33
     - 0.64
     - 0.63
   * - ``u_ref_ram``
     - 0.41
     - 0.70
     - 0.62
   * - ``u_line_ram1``
     - 0.24
     - 0.52
     - 0.58
   * - ``u_line_ram2``
     - 0.25
     - 0.52
     - 0.54

Below ``u_line_ram0``, where the ECO's routes detour, the cells cover 0.60 to 0.62 of the rows,
a little over the central band and under the bands beside ``u_band_ram1`` and ``u_ref_ram``, so
the crowding there is of wires (the macro's pin nets and the nets through the channel mouths)
more than of cells; a partial placement blockage there was therefore not tried. The routing
demand of that region was not read.
