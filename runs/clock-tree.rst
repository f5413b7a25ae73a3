Clock arrival and skew after clock tree synthesis
=================================================

``scripts/clock_report.tcl`` measures the clock trees on a flow database after clock tree
synthesis. It reads the timing views and corners as the flow stages do, the functional
constraints (``constraints/func.sdc``, or ``CLOCK_SDC``) with clocks propagated, and estimates
the wires from placement. For each clock and at the ss and ff corners it reports the arrival
(mean, least and greatest) at three groups of clock pins:

* port registers, the registers that capture from an input port or launch to an output port,
  found in the timing graph (the resets, bounded with ``-ignore_clock_latency``, are left out);
* the SRAM clock pins, found by the macro masters;
* every register.

The arrival of a pin is midway between its early and late arrival with the 5% derates, after the
clock edge. The port registers and the macros are then held to the mean of the port registers,
and the port registers also to the mean of all registers, from which the port budgets count. The
limits are those of the sign-off clocks check: 2% of the period or 300 ps for port registers, and
3% of the period or 500 ps for the macros, whichever is larger. The script fails when the
database is missing, when a clock port drives a register or macro clock pin with no buffer
between, when no macro is found, or when a group is empty or has a pin without a propagated
arrival.

Run on the clock-tree database
------------------------------

The flow's ``5_cts.odb`` of 20:23, from the detailed placement of 20:17, was copied to
``build/clocks`` first::

   CLOCK_ODB=build/clocks/5_cts_2023.odb openroad -exit -no_init -threads 4 scripts/clock_report.tcl

It found 1,830 clock tree cells, 96 port registers and 7,541 registers on ``clk``, 20 port
registers and 205 registers on ``ring_clk``, and 16 macro clock pins on ``clk``, and ended in
``CLOCKS PASS`` with exit status 0. The arrivals are in ns.

.. list-table::
   :header-rows: 1

   * - clock
     - figure
     - ss
     - ff
     - limit
   * - ``clk``
     - port registers, mean (min to max)
     - 4.743 (4.559 to 4.941)
     - 1.862 (1.795 to 1.956)
     -
   * - ``clk``
     - macro clock pins, mean (min to max)
     - 4.557 (4.325 to 4.687)
     - 1.807 (1.705 to 1.870)
     -
   * - ``clk``
     - all registers, mean (min to max)
     - 4.736 (4.158 to 5.654)
     - 1.849 (1.636 to 2.253)
     -
   * - ``clk``
     - port registers from their mean
     - 0.198
     - 0.093
     - 0.300
   * - ``clk``
     - macros from the port registers' mean
     - 0.418
     - 0.157
     - 0.500
   * - ``clk``
     - port registers from the mean of all registers
     - 0.205
     - 0.106
     - 0.300
   * - ``ring_clk``
     - port registers, mean (min to max)
     - 2.021 (1.999 to 2.100)
     - 0.792 (0.780 to 0.826)
     -
   * - ``ring_clk``
     - all registers, mean (min to max)
     - 2.045 (1.941 to 2.105)
     - 0.799 (0.753 to 0.829)
     -
   * - ``ring_clk``
     - port registers from their mean
     - 0.078
     - 0.034
     - 0.800
   * - ``ring_clk``
     - port registers from the mean of all registers
     - 0.055
     - 0.028
     - 0.800

The worst port register is ``u_line_ram2/g_read1.rdata_q[6]`` and the worst macro pin
``u_ref_ram/u_macro/clk0``, at 84% of its limit at ss. The margin on the macros is the smallest
one.

The earlier tree of 19:47 (from an older placement) failed at ss. Five scan chain ends in
``u_resampler/u_vertical``, the first or last flops of chains 4 to 6, were clocked early, by up to
0.46 ns against the mean of all registers. They count as port registers because ``scan_in`` and
``scan_out`` are timed in the functional mode too::

   FAIL ss clk port register skew: 0.410 ns from the port registers' mean, limit 0.300 ns, at u_resampler/u_vertical/product1_high[6]$_DFF_P_/CLK; 4 of 96 over
   FAIL ss clk port registers to all registers: 0.463 ns from the mean of all registers, limit 0.300 ns, at u_resampler/u_vertical/product1_high[6]$_DFF_P_/CLK; 5 of 96 over

On that database the mean of all registers agrees with ``mean_clock_arrival`` of the sign-off
command's SDC helpers in the same session (4.547 and 1.782 ns for ``clk``, 2.090 and 0.820 ns for
``ring_clk``). With the shift constraints (``CLOCK_SDC=constraints/shift.sdc``, both clocks at
40 ns, limits 0.800 and 1.200 ns) it passes.

Seen to fail on a bad input
---------------------------

A scratch copy (``build/clocks/5_cts_delayed.odb``) of the 20:23 database was written in an
openroad session that inserted two ``sky130_fd_sc_hd__clkdlybuf4s50_1`` cells with
``insert_buffer -load_pins`` in front of the clock pin of each register found in the fan-in of
``stitch_data[0]`` to ``stitch_data[3]`` (``u_out_fifo/out_data[0]`` to ``[3]``). Nothing else
changed. The script exits with status 1 on those four registers at both corners::

   FAIL ss clk port register skew: 1.646 ns from the port registers' mean, limit 0.300 ns, at u_out_fifo/out_data[1]$_DFFE_PP_/CLK; 4 of 96 over
   FAIL ss clk port registers to all registers: 1.720 ns from the mean of all registers, limit 0.300 ns, at u_out_fifo/out_data[1]$_DFFE_PP_/CLK; 4 of 96 over
   FAIL ff clk port register skew: 0.647 ns from the port registers' mean, limit 0.300 ns, at u_out_fifo/out_data[1]$_DFFE_PP_/CLK; 4 of 96 over
   FAIL ff clk port registers to all registers: 0.686 ns from the mean of all registers, limit 0.300 ns, at u_out_fifo/out_data[1]$_DFFE_PP_/CLK; 4 of 96 over
   CLOCKS FAIL

On the detailed placement database, before the tree, the script stops with ``clock_report: no
clock tree: the net of port clk drives 2767 clock pins with no buffer between`` and
``CLOCKS FAIL``. Without ``CLOCK_ODB``, or with a file that does not exist, it stops the same way.

Not covered
-----------

* Wires are estimated from placement, also on a routed database. The figures after routing with
  extracted parasitics come from the sign-off timing check.
* The clock-pin slew at the typical corner (150 ps) is not measured, because the flow reads only
  the ss and ff views.
* The SRAM views are typical only, so the macro arrivals and the paths through the macros at ss
  and ff are estimates.
* The sign-off clocks check, in a block with macros, holds every port register to 3% of the
  period or 500 ps from the mean of all registers. This script holds them to 2% or 300 ps, from
  both means, so it is the stricter of the two.
