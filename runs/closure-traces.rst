Traces on the databases of the run of commit f237358
====================================================

Read on 2026-12-23 in scratch sessions (OpenROAD 26Q2, its Tcl timer and Python database API, 4
threads) on the stage databases of the run of commit f237358 (runs/signoff-eco.rst): the
clock-tree and global-route databases of the run of commit 96290db that it reused, timed with
``constraints/func.sdc``, clocks propagated, the placement estimate (clock tree) or the
global-routing estimate (global route) at ss; the detailed-route database with the ECO stage's
own extraction. No flow stage was run for these traces.

Flow-correlation losses at the output ports
-------------------------------------------

The correlation record of that run names ``scan_out[1]`` (placement 4.410 ns, clock tree 4.262
ns over the sign-off slack) and then ``band_ready``, ``swath_ready`` and ``stitch_data[*]``
(2.1 to 2.6 ns). signoff/pending and the README had put them down to the launch clock latency,
which the stages before the tree do not see. The paths say otherwise: the port budgets refer
to the register nearest the mean clock arrival (``at_mean_arrival`` of the sign-off's SDC
helper), so launch and reference latency cancel to within their difference (at the clock tree
4.581 and 4.528 ns for ``scan_out[1]``; 6.758 and 6.736 ns at the global route). The losses are
in the data paths:

- ``scan_out[1]``: its chain ends at ``u_ref_capture/pack[5]``, a write register of the
  reference RAM, placed at (738.8, 239.4) um in the channel between ``u_band_ram1`` and
  ``u_ref_ram``; the port is at (1446.4, 0) um, at the mouth of the next channel. On the
  clock-tree database the path has one repair buffer (``wire12662``, 0.558 ns) and reaches the
  port at 6.742 ns; on the global-route database it has eleven (``wire13682`` to ``wire13688``,
  ``wire12662`` as a ``bufbuf_16``, ``wire13626`` to ``wire13628``, 4.9 ns from the register's
  output to the port buffer's input), placed along a route through the south-edge channel mouth
  (``wire13688`` at (717.6, 10.9) um) and the central band (``wire13628`` at (617.8, 661.0) um),
  and the port is reached at 13.088 ns. Class: a long port wire whose global route goes round the
  macros, which the placement estimate (a Steiner tree) does not see.
- ``band_ready`` (from ``u_band_skid/in_ready``) and ``stitch_data[5]`` (from
  ``u_out_fifo/out_data[5]``): on the global-route database each carries hold buffers that the
  clock-tree database does not have, ``hold14826`` and ``hold14827`` (1.317 and 1.382 ns) and
  ``hold14951``, ``hold14824`` and ``hold14825`` (1.273, 1.383 and 0.266 ns). The ports' minimum
  delay is 0 ns against the reference register, on another branch of the tree; with the 5% early
  and late derates over about 6.7 ns of latency the hold check there needs data delay. Class:
  hold repair on output ports after the stage, which grows with the latency. ``swath_ready`` and
  the other ``stitch_data`` bits were not traced.

Insertion delay
---------------

Chains of delay cells (``clock_delay*``, from the gate balancing of the clock-tree and
global-route stages) on the detailed-route database with its ss extraction, each timed from its
first cell's input to its last cell's output: 86 chains; before each clock gate of ``clk`` a
chain of 1 to 6 cells, 0.520 ns (``u_peak/u_unit_gate``) to 2.249 ns
(``u_corr_seq/g_row[1].u_row/g_ahead[2].u_word_gate``), most between 1.3 and 2.2 ns; at the root
of the free registers' tree (``clkbuf_regs_0_clk``) a chain of 7 cells, 1.985 ns; at the root of
the ``ring_clk`` register tree one cell, 0.710 ns. The path to ``u_core_reset/second_q`` reads,
on the ECO's database with its extraction at ss (the flow's corner): port 0.063 ns, port buffer
0.315 ns, the ``clk`` root wire to ``clock_repair13283`` (1,895 um for 876 um between its pins)
0.498 ns of wire and 0.586 ns of buffer at a 1.115 ns input slew, the 7-cell root chain 1.798 ns,
then seven ``clkbuf_16`` levels of the register tree with the leaf and two clock-wire repair
buffers: 7.143 ns at its clock pin on the late side (sign-off's clocks check, midway between
early and late: 6.803 ns). Every branch of ``clk`` thus carries at least 0.5 ns of balancing delay, and
the root wire's detour adds to every sink. Which branch is the latest, against which the others
are delayed, was not read.

Edge strips
-----------

Standard cells whose centre lies between a macro and the core edge within the macro's span
(strips above ``u_fit_ram`` and ``u_line_ram0``, below ``u_line_ram1`` and ``u_line_ram2``), by
stage database:

.. list-table::
   :header-rows: 1

   * - database
     - above fit RAM
     - above line RAM 0
     - below line RAM 1
     - below line RAM 2
   * - global placement
     - 56 (32 flops, 24 placement buffers)
     - 16
     - 18
     - 21
   * - detailed placement
     - 62
     - 21
     - 25
     - 25
   * - clock tree
     - 69
     - 26
     - 28
     - 29
   * - global route
     - 86 (15 wire-repair buffers)
     - 32
     - 70 (41 wire-repair buffers)
     - 33
   * - detailed route
     - 86
     - 32
     - 70
     - 33

Port 1 of the line and fit RAMs is read, and its data pins face these strips, so their read
registers belong there. ``u_line_ram1/g_read1.rdata_q[0]`` at (1632.5, 26.0) um drives
``u_resampler/load_slew12675`` (a ``buf_12`` at (1612.2, 28.4) um), whose net to three gates at
y 510.2 um above the macro is routed in 2,769 um, 2.151 ns at sign-off. The same read data net
also feeds ``u_core_reset/second_q``'s scan input at (1477.1, 17.2) um.

Clock of the reset synchroniser
-------------------------------

``u_core_reset/first_q`` and ``second_q`` stand at the south edge in the mouth of the channel
between ``u_ref_ram`` and ``u_line_ram1``, beside the ``rst_n`` and ``clk`` ports. Their leaf
``clkbuf_leaf_217_clk_regs`` at (1558.0, 21.8) um, in the strip below ``u_line_ram1``, is fed by
``clock_repair13287`` at (1654.6, 24.5) um, which also feeds ``clkbuf_leaf_216_clk_regs`` at
(1742.0, 24.5) um; ``clock_repair13287`` is fed over 1,017.5 um of wire by ``clock_repair13288``
at (1580, 605) um, behind ``clkbuf_5_29_0_clk_regs``. On the ECO's database with its extraction
the two repair buffers take 0.859 ns (0.379 ns of cell delay each and 0.101 ns of wire) between
the level-5 buffer and the leaf.
