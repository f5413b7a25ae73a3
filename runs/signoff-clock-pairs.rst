Clock-wire repair: buffer pairs for far groups, no buffers in a row
===================================================================

This record starts from the run of commit 7c54a8f (runs/signoff-pin-edge.rst: electrical open
with 29 clock pins over 0.75 ns at ss, clocks open on port skew and clock slew at tt). It gives
what was read on that run's databases, the two changes made to the clock-wire repair of the
global-route stage, the trials that judged them at global route, and the runs of the changed
flow. Readings were made with scratch scripts (not part of the flow) on the named databases.

The clock nets over the limit
-----------------------------

Read: every clock net of the run's detailed-route database with a load over 0.45 ns at ss (its
own extraction), with the routed wire of each (layer by layer, from the wire's shapes) and the
macros' outlines from the clock-tree database.

.. list-table::
   :header-rows: 1

   * - net
     - worst load, slew at ss
     - driver
     - routed (um)
   * - ``u_ref_ram/clock_repaired13342``
     - ``u_ref_ram`` ``clk1``, 3.356 ns
     - repair buffer at (1,104.9, 443.4), above the macro's north edge
     - 3,582 (1,382 on met1, 943 on met2)
   * - ``clock_repaired13322``
     - ``clock_repair13344/A`` in the strip below ``u_line_ram1``, 1.172 ns
     - repair buffer at (1,694.2, 492.3) in the central band
     - 2,993
   * - ``clknet_5_20_0_clk_regs`` (a level-5 tree net)
     - ``clkbuf_leaf_214_clk_regs/A`` in the strip below ``u_line_ram2``, 1.140 ns
     - tree buffer at (2,291.7, 492.3) in the central band
     - 2,607
   * - ``clk_pin_buffered12854`` (the pin net)
     - ``clock_repair13296/A``, 0.750 ns
     - the ``clk`` pin buffer at (1,454.5, 10.9), at the foot of a south channel
     - 1,960

The south-row macros stand on the core's south edge (``u_band_ram1`` and ``u_ref_ram`` from y
11.56 um, ``u_line_ram1`` and ``u_line_ram2`` from 36.84 um over a strip of rows that holds their
port-1 read registers); the channels between them are 49 um wide (x 713 to 762, 1,445 to 1,494
and 1,950 to 1,999 um), with 20 um east of ``u_line_ram2``. ``u_ref_ram`` ``clk1`` (the clock of
the unused port) lies on the macro's south edge at x 1,416.6 um, 29 um west of a channel. Its
wire leaves the repair buffer above the north edge, runs west through the central band to the
core's west edge, down it and along the die's south margin on met1 for 1,223 um to the pin. The
two nets to the strips run from the central band west to another channel, down it and back east
along the strip: ``clock_repaired13322`` goes by the channel at x 737 um for a load at x 1,739
um. Both carry a leaf or repair buffer in the strip and other loads in the central band, so the
detour loads every branch of the net.

Guides of the global route crossing y = 250 um in each channel (the same run's global-route
database) count 13 to 20 signal nets and 1 to 4 clock nets on met4; the channels are not full,
and the cause of the detours was not found. Clock nets are routed on met3 and met4 only.

Changes
-------

Commit d4670c4. A group of loads whose buffer would stand more than 200 um from the net's
driver gets a second clock buffer beside the driver, which drives the long wire to the group's
buffer; the driver's other loads then see a buffer's input and not the wire. A group that holds
every load of its net gets no pair, since the driver then drives nothing else. A macro clock pin
counts at the point beside it, outside the macro (as for ties and read registers), where it
counted at the macro's centre.

Commit e35b65d. A repair buffer of an earlier round whose loads are all over the target again
gets no second buffer in a row: its loads are split in two along their longer side, each half
with a buffer of its own.

Trials at global route
----------------------

Each trial ran the global-route stage's script to the end of the gate balancing on a
clock-tree database, in a scratch folder, at the thread count given; the figures are the
script's own lines (``grt: round``, ``gate lags``) and a list of clock-net loads over 0.45 ns at
ss after the balancing (global-route parasitics).

.. list-table::
   :header-rows: 1

   * - clock-tree database, flow
     - nets split in rounds 1, 2, 3; pairs
     - gate lags before balancing (ns)
     - delay buffers; lags after (ns)
     - worst clock-pin slew after (ns)
     - setup / hold after balancing (ns)
   * - run of 7c54a8f, commit 68f1999 (3 threads)
     - 16, 2, 0
     - -1.657 to +0.086
     - 585; -0.600 to +0.094
     - 1.159 (``clknet_0`` of ``u_blend/corr_gclk``); ``u_ref_ram`` ``clk1`` 0.841
     - -7.39 / -0.25
   * - run of 7c54a8f, pairs (3 threads)
     - 16, 1, 0; 11 pairs
     - -0.769 to +0.091
     - 216; -0.480 to +0.098
     - 0.810 (the pin net's pair, which only added a buffer); ``u_ref_ram`` ``clk1`` under 0.45
     - -6.56 / -0.13
   * - commit 68f1999 in a clean clone (8 threads, the stage itself; stopped after the balancing)
     - 16, 3, 3
     - -2.563 to +0.097
     - 1,155; -1.944 to +0.100
     - not read
     - not read
   * - commit d4670c4 in a clean clone (7 threads, the stage itself; run below)
     - 16, 3, 3; 13 pairs
     - -2.310 to +0.097
     - 927; -1.066 to +0.125
     - not read
     - not read
   * - run of d4670c4, commit e35b65d (4 threads)
     - 16, 3, 1; 14 pairs
     - -1.409 to +0.097
     - 576; -0.598 to +0.100
     - 1.226 (``clock_repair13341/A``, a pair's wire)
     - -5.72 / -0.78
   * - the same, commit 0d8032a's flow with the register target at 0.22 ns (6 threads)
     - 28, 6, 4; 18 pairs
     - -1.551 to +0.097
     - 580; -0.529 to +0.095
     - not read
     - -14.69 / -2.49

The latest gated branch in every trial on the new placement is ``u_blend/u_corr_gate``: before
the split, the clock reached its registers through the pin net's repair buffer, a pair on a
level-1 net, a repair buffer in front of the gate and three repair buffers in a row behind the
gate's tree root (``clock_repair13336``, ``13343``, ``13347``): 6.764 ns at ss at one of its
registers in the trial's own lines, and 0.21 to 0.51 ns for each repair buffer on that path in a
scratch session on the trial's database with placement parasitics. With the split the same
register read 6.000 ns; its path after the split was not read.

The placement of commit 68f1999 (the point beside a macro pin held inside the core, commit
ba8946e) starts the global route with the same first-route figures at 7 and 8 threads (-1.73 ns
setup, -1.28 ns hold), but its gates lag more before balancing than on the run of 7c54a8f's
clock-tree database (-2.563 against -1.657 ns with the same flow); not traced.

Run of commit d4670c4
---------------------

``SIGNOFF_RECORD=1 make signoff THREADS=7`` in a clean clone of commit d4670c4 beside the locked
limits, every stage built in the clone (synthesis at 7 threads gave the same first global route
as the 8-thread build of commit 68f1999, to the figure). The global-route stage stopped, and
`make signoff` ended ``2 passed, 6 failed`` after 3,141 s with nothing routed:

- the clock-wire repair split 16, 3 and 3 nets with 13 pairs, and the gate balancing left the
  ``u_blend`` corr_gclk branch 1.066 ns after the free registers with 927 delay buffers;
- the wire repair that follows found 986 slew and 25 capacitance violations, resized 926 cells
  and inserted 434 buffers; setup repair reached +0.244 ns; hold repair started from 1,416
  endpoints, worst -0.985 ns (``u_blend/offset_5[3]`` scan data input);
- the incremental route after the hold repair stopped on ``GRT-0232`` (congestion too high);
  the congestion report lists gcells over capacity by 1 to 3 tracks.

This run is the reason for commit e35b65d (no repair buffers in a row); the run of 68f1999,
stopped after its gate balancing to free cores, had left 1.944 ns with 1,155 delay
buffers.

Run of commit e35b65d
---------------------

``SIGNOFF_RECORD=1 make signoff THREADS=7`` in a clean clone of commit e35b65d beside the
locked limits; the stages up to the clock tree were the run of d4670c4's (same inputs, reused
by content hash). The global-route stage repeated the trial above to the figure (16, 3 and 1
nets split, 14 pairs, 576 delay buffers, lags -0.598 to +0.100 ns), then:

- wire repair: 972 slew violations, 912 cells resized, 417 buffers in 345 nets; setup repair
  to +0.305 ns; hold repair from 690 endpoints (worst -0.799 ns) to +0.005 ns;
- five antenna rounds (1,525, 414, 107, 41 and 23 diodes), 433 pins over their slew limit after
  them; the second wire repair (177 violations, 184 buffers), setup -0.734 ns at one endpoint
  (``scan_out[1]``), hold from 390 endpoints to +0.024 ns;
- the incremental route after that hold repair ran from 03:24 without an end (one thread busy in
  FastRoute's maze route, read from a stack trace) and was stopped after more than two
  hours. Nothing was routed in detail.

One more trial, a scratch script only (not in the flow), on the same clock-tree database with
the flow of commit e35b65d: after the clock-wire repair, every gate whose registers came more
than 0.3 ns after the free registers was fed from the net up its tree whose driver's input
arrival lay the most before the gate's, but not by more than the lag plus 0.15 ns, and the
buffers left driving nothing were removed. 35 gates moved (the corr_gclk gate to the pair wire
``clock_repaired13324``, its driver 545 um away; most others past the delay buffers that the
clock-tree stage had put in front of them), 75 buffers were removed, and the corr_gclk branch
then came 0.342 ns after the free registers before balancing (1.409 without). The gate
balancing that follows stopped on ``EST-0104`` (inconsistent parasitics state) in two runs of
the trial, after reading lags from -0.476 to +0.117 ns; not traced.

A trial with the register clock-pin target at 0.22 ns (table above) gave a later corr_gclk
branch (-1.551 ns) and worse setup and hold after the balancing, so the target is not the
lever. What is left open: the corr_gclk branch comes 1.4 ns after the free registers through
repair buffers that the tree stage did not foresee; the tree needs to be built for the routed
wires, or the gate fed from an earlier point of the tree (the trial above, whose balancing
stopped).

Run of commit 2f8b9e0
---------------------

Commit 2f8b9e0 routes the whole design globally again after each repair that follows the gate
balancing, in place of the incremental routes that had stopped (GRT-0232) or run without end.
``SIGNOFF_RECORD=1 make signoff THREADS=7`` in a clean clone of 2f8b9e0 beside the locked
limits, the stages up to the clock tree taken from the run of e35b65d by content hash:

- the same clock-wire repair and balancing as before (14 pairs, 576 delay buffers, lags -0.598
  to +0.100 ns);
- first wire repair as before (912 resized, 417 buffers); the whole route after it ended with
  no overflow (2 min 23 s); setup from 861 endpoints, worst -3.248 ns at the reset recovery pin
  ``u_corr_seq/engine_addr[2]``/RES, to +0.197 ns (26 endpoints under the 0.3 ns margin); hold
  from 805 endpoints to +0.050 ns with 80 buffers; the whole route after it: 0 overflow after 29
  extra iterations (4 min 4 s);
- antenna rounds: 1,473, 382, 145 and 84 diodes in four rounds; the incremental route inside
  the fourth round (437 nets) started one FastRoute run about every minute (stack trace:
  ``mazeRouteMSMD`` under ``updateDirtyRoutes`` under ``repairAntennas``) and ended on GRT-0232
  more than 12 minutes after the round began (read from the log between checks);
- the fallback whole route after it ended with overflow after its 50 iterations (244 in all, at
  most 6 horizontal and 4 vertical in one gcell, of 696,381 tracks) and the stage stopped on
  GRT-0116. Nothing was routed in detail.

Commits bec2a0b and 15473f8 follow from it: the repairs' and antenna rounds' own incremental
routes allow overflow and run ten iterations, a whole route follows each block of antenna rounds,
and a whole route that still overflows after its 50 iterations is routed once more with the
overflow allowed and reported (``6_grt_overflow.rpt``), for the detailed route to take out.

Trials of feeding late gates from an earlier net, continued
-----------------------------------------------------------

Scratch scripts (not in the flow), on the clock-tree database of the run of e35b65d, with the
global-route stage of commit 2f8b9e0 up to the clock-wire repair, then the trial's moves, then
the lag listing and the gate balancing:

- moves by OpenSTA's ``disconnect_pin``/``connect_pin``, and the buffers left driving nothing
  taken out by ``delete_instance``/``delete_net`` in place of odb calls: 35 gates moved, lags
  -0.476 to +0.117 ns before balancing; the balancing stopped on ``EST-0104`` again;
- the same moves with no buffer taken out: lags -0.490 to +0.097 ns; ``EST-0104`` again. The
  edit of the gates' clock pins itself, outside a repair command, leaves the estimator's list of
  nets to update non-empty, and the next ``insert_buffer`` refuses (OpenROAD's
  ``IncrementalParasiticsGuard`` raises ``EST-0104`` when that list is not empty on entry);
  ``estimate_parasitics -global_routing`` did not clear it;
- the moves followed by a whole global route in place of the incremental one: lags from -1.529
  ns (``u_resampler/u_window/u_window_gate``) before balancing, against -0.476 with the
  incremental route; the lags after the two routes differ by up to about 1 ns (the clock wires
  themselves were not compared).

The moves therefore need a session of their own (saved and read again before the balancing)
and a whole route that holds the clock wires; neither is in the flow.

Run of commit 15473f8
---------------------

``SIGNOFF_RECORD=1 make signoff THREADS=14`` in a clean clone of commit 15473f8 beside the
locked limits, from an empty build folder. Synthesis gave the same netlist as the runs above
(byte for byte), and the global-route stage read the same figures up to the gate balancing as
the runs at 7 threads (16, 3 and 1 nets split, 14 pairs, lags -1.409 before and -0.598 to
+0.100 ns after balancing with 576 delay buffers). Then:

- first wire repair: 912 cells resized, 489 buffers in 354 nets; whole route with no overflow
  (2 min 4 s); setup from 534 endpoints to +0.312 ns; hold from 826 endpoints to +0.028 ns;
  whole route with no overflow (3 min 16 s);
- first antenna round: 1,448 diodes, 2,732 nets to route again; the round's incremental route
  ran for about half an hour and stopped on GRT-0232, although the router's overflow allowance
  had been set (``grt::set_allow_congestion 1``) before the round. The stage, which no longer
  caught that error, stopped; ``make signoff`` ended ``2 passed, 6 failed`` in 5,627 s.

Commit 973e0e8 catches that stop again: the whole design is routed globally (``route_again``,
which allows overflow when 50 iterations leave some), one more round is run, and the design is
routed as a whole after the rounds. It has not been run. The common factor of the stops in the
runs of d4670c4, e35b65d, 2f8b9e0 and 15473f8 is an incremental route after a change of more
than a thousand cells (diodes or the detailed placement after repairs) in a design whose whole
route needs 24 to 29 extra iterations; the run of commit 7c54a8f, which completed, had 164
delay buffers from the gate balancing against 576 here. Whether the delay buffers' chains at
the gates are where the congestion lies has not been read (no congestion report was written by
the stopped routes).
