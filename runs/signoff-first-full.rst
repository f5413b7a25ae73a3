First full sign-off run
=======================

``make signoff`` was run once on a fresh clone of commit a3b5de8 with an empty build folder, 8
threads: synthesis through detailed route, fill and GDS, then ``signoff run
signoff/dunkeld_sse.toml`` in full (modes ``func`` and ``shift``, corners ss, tt and ff), then the
project's own checks. Another 8-thread run of the same commit's flow shared the machine during its
detailed route.

.. list-table::
   :header-rows: 1

   * - step
     - result
     - time
   * - flow to GDS (``make route``)
     - built; detailed route 0 violations after 25 passes, 2 antenna nets left
     - 9,134 s
   * - ``signoff run`` in full
     - SIGNOFF FAIL: 25 passed; antenna, clocks, electrical and record failed
     - 2,606 s
   * - floorplan check
     - passed (44.82% at the start of placement, all eight chains)
     - 24 s
   * - clock report (routed database, placement estimate of the wires)
     - passed
     - 62 s
   * - four-state simulation
     - failed: Icarus rejected the RTL (below)
     - 0 s
   * - scan shift (routed database)
     - passed: eight chains (6 x 1,078, 1,073 and 205 flops) shift through, none inverted
     - 297 s
   * - flow-correlation record
     - failed: commit a3b5de8 had no ``correlation`` target yet (``No rule to make target``);
       run afterwards on the same databases, runs/flow-correlation.rst
     - 0 s
   * - whole ``make signoff``
     - 4 steps passed, 3 failed (signoff, fourstate, correlation)
     - 12,124 s (3 h 22 min)

The routed layout is runs/dunkeld_sse_routed.png (``make image-routed``, signal layers met1 to
met4). A 6-thread detailed route of the same commit's flow gave a byte-identical filled DEF.

Sign-off checks
---------------

Passed: design, size, bench, structure, grid, crossings, equiv, rtl (18 of 23,521 compare points,
in the column-fit divider, rest on 20,000 random cycles, not a proof), coverage (98.6% of lines, 97.0%
of branches), placement, parasitics, slack, corners, routing, exceptions, constrained, sdc, macros,
power, gatesim, ir, mutants (90% and 75% in control logic), lvs, drc and goals. Not
applicable: lock (the clone had no locked limits beside it, so nothing was compared; ``make ci``
compares them), frozen, rebuilt, levels and faults.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func (ss, tt, ff)
     - +1.542, +3.972, +4.859 ns
   * - hold slack, func (ss, tt, ff)
     - +0.245, +0.103, +0.034 ns
   * - setup slack, shift (ss)
     - +3.512 ns
   * - clock latency and skew (clk, ss)
     - 4.393 ns mean arrival; port registers within 0.339 ns (limit 0.5)
   * - placed cells, cell area
     - 73,205, 552,841 um2 (82.6% of the core with the macros)
   * - wire length, vias
     - 2,261,853 um (met1 801,837, met2 683,703, met3 645,108, met4 131,205), 508,025
   * - power at the workload
     - 113.6 mW (macros 68.1, clock 20.2, internal 57.0, switching 16.5, leakage 0.1)
   * - static IR drop
     - 0.046% on VPWR and VGND (limit 3%)
   * - DRC, LVS
     - 0 markers from 236 KLayout rules; 172,604 instances, 71,194 nets and 82 ports compared, no
       open, short or port fault

The worst setup path at ss runs in stream control, from ``u_stream/sw_line[2]`` to
``u_stream/step_band_line[14]`` (slack +1.542 ns)::

   4.6322 ^ u_stream/sw_line[2]$_DFFE_PN0P_/CLK (sky130_fd_sc_hd__sdfrtp_1)
   5.5196 ^ u_stream/sw_line[2]$_DFFE_PN0P_/Q (sky130_fd_sc_hd__sdfrtp_1)
   ...     33 cells, mostly nand2 and nand3
  15.3637 v u_stream/step_band_line[14]$_DFF_P_/D (sky130_fd_sc_hd__sdfxtp_1)

The misses, each listed in signoff/pending:

.. list-table::
   :header-rows: 1

   * - check
     - what failed
     - cause
   * - antenna
     - ``u_band_ram0/_03_`` and ``u_band_ram1/_03_`` on met3 at ``csb1`` (ratio 15,441 and 15,619,
       at most 6,251 and 6,425)
     - one tie cell drives the tied port 1 and mask pins of each band RAM from about 700 um away;
       the 21 diodes that antenna repair put on the net do not cover the met3 stretch
   * - electrical
     - slew over 0.75 ns at 30 pins at ss (worst 1.396 ns at the leaf buffers of the
       ``u_blend/corr_gclk`` branch) and 3 at tt; ``u_fit_ram`` ``dout1[4]`` drives 67.5 fF and
       ``u_ref_ram`` ``dout0[22]`` 31.2 fF (at most 27.56)
     - the wire repair after global route leaves clock nets alone, and long SRAM output routes
       were not buffered
   * - clocks
     - clock slew at tt 186.8 ps (at most 150) at 10 of 7,746 clock pins, the read registers of
       ``u_psum_ram``
     - a leaf net of the tree with too long a wire
   * - record
     - no runs/signoff.csv
     - first full run

The static drop was computed with every top strap of the grid as a feed point, the command's
default for a block, so it shows little. The real feed points (bumps or the top level's straps)
are not known yet and are not given to the command.

Own checks in the same run
--------------------------

The four-state simulation failed to compile: ``dss_stream_ctrl`` used ``bd_accept`` and
``bd_last`` in the ``band_paced`` register ahead of their declarations, which Verilator and the
sign-off tools accept and Icarus rejects::

   rtl/dss_stream_ctrl.v:361: error: Unable to bind wire/reg/memory `bd_accept' in `dss_fourstate_tb.dut.u_stream'
   fourstate: compile failed, see build/fourstate/rtl/build.log
   FOURSTATE FAIL

The register was moved below the declarations (the RTL change after freeze that this failing
check called for) and the simulation then passed: no control output unknown after reset, 2,042
stitched beats in 8,481 cycles. Synthesis of the changed RTL gave the same netlist but for the
source-line attributes of the moved lines (compared with ``diff``).
