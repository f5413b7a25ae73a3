Scan shift through the placed netlist
=====================================

``scripts/scan_shift.sh`` shifts a pseudo-random pattern through all eight scan chains of the
placed design and checks every bit that comes out. It was run on the detailed-placement database of
the flow at commit 7e94131 (7,746 scan flops)::

   bash scripts/scan_shift.sh

The script copies ``build/flow/4_2_detail_place.odb`` to ``build/scan/`` and works only on the
copy. An openroad session (``scripts/scan_chains.tcl``, four threads) reads the timing views and
the database as the flow stages do, writes the Verilog netlist and traces each chain from its
``scan_in`` port, one SCD pin at a time through buffers and inverters, to the ``scan_out`` port
that it reaches. The chain lengths of the simulation come from this trace. The trace fails if a
chain forks, breaks, loops or ends on the wrong port, or if a scan flop is on no chain.

The netlist is simulated in Icarus Verilog 13 with the kit's cell models (``-DFUNCTIONAL
-DUNIT_DELAY=#1``, so flops have a 1 ns clock-to-output and all other cells none) and copies of
the kit's SRAM models with ``VERBOSE = 0``. The testbench ``tb/scan/dss_scan_shift_tb.v`` holds
``scan_en`` and ``test_mode`` high and ``rst_n`` and ``ring_rst_n`` high for the whole run. Both
clocks run at 40 ns, with ``ring_clk`` 10 ns behind ``clk``, so that a chain passing through a flop
of the other domain would come out one cycle short. Each ``scan_in`` bit is driven by its own
31-bit LFSR for 2,220 cycles (twice the longest chain plus 64). Every ``scan_out`` bit from the
cycle at which its chain is full must equal the ``scan_in`` bit of exactly the chain's length
earlier, and a bit that is unknown or floating counts as a mismatch. The bench also checks that
both chip selects of the eight macros stay high on every ``clk`` edge.

Result
------

.. list-table::
   :header-rows: 1

   * - chain
     - clock
     - flops
     - bits compared
     - result
   * - 0 to 5
     - ``clk``
     - 1,078 each
     - 1,142 each
     - pass
   * - 6
     - ``clk``
     - 1,073
     - 1,147
     - pass
   * - 7
     - ``ring_clk``
     - 205
     - 2,015
     - pass

The traced lengths are those that the flow printed when it stitched the chains (``scan: chain N, M
flops``), and all 7,746 scan flops are on a chain. Each chain's first and last flop, as traced::

   scan chain 0: 1078 flops, not inverted, u_band_ram1/p0_addr_q\[7\]$_DFF_P_ to u_band_ram1/g_read0.rdata_q\[5\]$_DFF_P_
   scan chain 7: 205 flops, not inverted, u_ring/u_status_receive/data_q\[3\]$_DFF_PN0_ to u_ring/u_control_send/u_acknowledge_sync/second_q$_DFF_PN0_
   scan flops: 7746, on chains: 7746
   sram chip selects: PASS, csb0 and csb1 of 8 macros high on 2220 clk edges
   SCAN PASS

Two runs took 3 min 42 s and 3 min 59 s, of which about 5 s is the trace, 6 s the compile and the
rest simulation (one thread).

Seen to fail
------------

A scratch copy of the netlist (``build/scan/bad/dunkeld_sse.v``) had one scan connection moved in
chain 3: the SCD pin of ``u_peak/tail_b[22]$_DFFE_PP_``, flop 501 of the chain, was connected to
the net that feeds the SCD pin of flop 500 (``psum_wdata[20]``), so that flop 500 is skipped. The
chain lengths still came from the unchanged database::

   bash scripts/scan_shift.sh build/scan/bad/dunkeld_sse.v

The script exits with status 1::

   chain 3: 1078 flops, FAIL, 584 of 1142 bits differ (0 unknown), first at shift cycle 1078: scan_out 1, expected 0 (scan_in bit of cycle 0)
   chain 3: scan_out follows scan_in 1077 cycles late
   scan: a chain did not shift
   SCAN FAIL

The other seven chains passed in that run. A copy of the database with the same SCD pin left
unconnected (``SCAN_ODB=build/scan/bad/cut.odb``) stops at the trace, with status 1::

   scan chain 3: 0 scan loads after u_peak/tail_a\[20\]$_DFFE_PP_
   scan chain 3: does not end at scan_out[3]
   scan flops: 7746, on chains: 7168
   scan: chain trace failed, see build/scan/chains.log

A missing database and a netlist that does not compile also end in ``SCAN FAIL`` with status 1.

Not covered
-----------

- The database is that of detailed placement, before the clock tree. The clock buffers, hold
  buffers and any routing repairs are not in it, so the run must be repeated on the routed
  database (``SCAN_ODB`` names another database).
- The simulation has no timing beyond the unit clock-to-output of the flops. Setup and hold of the
  shift paths belong to the ``shift`` mode of static timing.
- Only shift is simulated. No capture cycle with ``scan_en`` low, no reset through ``test_mode``
  and no pattern from a test generator were run.
- The chain lengths and the netlist come from one database, so a stitching fault that leaves a
  consistent chain (for example flops in an order other than the intended one) passes. The match
  with the flow's own chain counts was checked by reading its log, not by the script.
