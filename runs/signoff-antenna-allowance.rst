Global route: antenna rounds with the overflow allowed, delay cells in the gate balancing
=======================================================================================

This record follows runs/signoff-clock-pairs.rst, whose last two runs (commits 2f8b9e0 and
15473f8) stopped inside the global-route stage's antenna rounds on ``GRT-0232``. It gives the
cause that was found, the two changes of commit 44f0d53, the run of that commit, the
estimator fault that stopped it, and the run of the fixed flow.

Why the antenna rounds stopped
------------------------------

The stage sets the router's overflow allowance (``grt::set_allow_congestion 1``) before its
repairs, so that their incremental routes end with what overflow is left for the next whole
route to take out. The run of 15473f8 stopped on ``GRT-0232`` in the first antenna round all
the same. The Tcl body of ``repair_antennas`` in OpenROAD 26Q2 (printed with ``info body
repair_antennas``) reads::

    set allow_congestion [info exists flags(-allow_congestion)]
    grt::set_allow_congestion $allow_congestion

so every antenna round without the flag routed with the overflow forbidden, and so did every
repair after it until the next whole route set the allowance again. Commit 44f0d53 gives the
flag to every antenna round, at global route, at detailed route and in the ECO.

Fewer delay buffers in the gate balancing
-----------------------------------------

The runs of e35b65d, 2f8b9e0 and 15473f8 balanced the gates at global route with 576 ``clkbuf_2``
delay buffers, against 164 in the run of 7c54a8f, which completed. The balancing now takes the
coarse part of each lag over 0.45 ns with ``clkdlybuf4s25_1`` delay cells, rounded down so that
none overshoots, and the rest with ``clkbuf_2`` as before. From the ss Liberty (second input
slew, lowest load): ``clkdlybuf4s25_1`` 0.426 ns, ``clkbuf_2`` 0.139 ns; from ss to ff their
delays fall by 2.88 and 2.67 times. The clock-tree stage uses the same balancing.

Run of commit 44f0d53
---------------------

``SIGNOFF_RECORD=1 make signoff THREADS=14`` in a clean clone of commit 44f0d53 beside the
locked limits, from an empty build folder, on 2026-12-22.

- clock tree: gate lags -0.932 to +0.317 ns at ss before balancing, 257 delay cells and
  buffers, -0.098 to +0.095 ns after;
- global route: clock-wire repair 16, 1 and 2 nets split (13 buffer pairs); gate lags -0.810
  to +0.151 ns before balancing, 134 delay cells and buffers (576 in the runs before), -0.185
  to +0.097 ns after;
- first wire repair: 927 slew and 24 capacitance violations, 870 cells resized, 426 buffers in
  318 nets; setup repair resized 87 cells; hold repair from 294 endpoints with 285 buffers;
- five antenna rounds, each ending without a stop: 580, 96, 21, 3 and 1 nets found, 109 jumpers
  and 1,624 diodes in all (1,231, 310, 75, 7, 1); the whole route after them left 155 nets over
  the antenna rule (check_antennas) and 161 pins over their slew limit;
- the next wire repair stopped at once on ``EST-0104`` (inconsistent parasitics state), 35
  minutes into the stage. ``make signoff`` was stopped there.

``EST-0104`` is raised when a repair starts while the estimator still lists nets edited outside
a repair command; the diodes were inserted by the antenna rounds after the last repair. In
OpenROAD's ``EstimateParasitics`` the placement estimate clears that list and the
global-routing estimate does not, so the ``estimate_parasitics -global_routing`` after the whole
route left it as it was. This is also the fault that stopped the scratch trials of feeding late
gates from an earlier net (runs/signoff-clock-pairs.rst). Commit 96290db makes the estimate
after each whole route a placement estimate followed by the global-routing one.

Run of commit 96290db, to the detailed route
--------------------------------------------

``SIGNOFF_RECORD=1 make signoff THREADS=14`` in the same clone, pulled to commit 96290db and
later to 41e0302 (bench and records only), the stages up to the clock tree reused by content
hash. The global-route stage (1 h 45 min) read the same figures as the run of 44f0d53 up to the
antenna rounds, and then:

- second wire repair: 203 slew, 16 fanout and 1 capacitance violations, 188 cells resized, 76
  buffers in 50 nets; setup repair resized 102 cells and cloned 20 (``RSZ-0062``: not every
  endpoint reached the margin); hold repair from 108 endpoints with 91 buffers;
- three antenna rounds: 617, 90 and 24 diodes, 77 jumpers; every whole route of the stage ended
  without overflow (no fallback taken), and no antenna round stopped;
- pins over their slew limit: 161 after the first antenna rounds, 137 after the second repair,
  81 after the last wire repair;
- end of the stage: setup +0.54 ns (total 0), hold -0.19 ns (total -1.51 ns); design area
  2,516,243 um2 (83% of the core rows, macros included).

Detailed route (about 75 minutes at 14 threads): 0 violations after the route, 119 antenna nets,
then 5, then 0 after the second round; wire 2,422,005 um before the rounds, 504,247 vias. Its
own extraction read setup +1.26 ns at ss and hold -0.29 ns (total -2.72 ns).

The ECO stage then stopped twice on ``GRT-0232`` at the end of its incremental global route:
at commit 96290db (overflow forbidden), and at commit bd499f3, which set the router's allowance
before the route. The Tcl body of ``global_route`` sets the allowance from its own
``-allow_congestion`` flag at every call, the incremental ones too, so the setting made before it
did not hold. Commit b97549c passes the flag to both incremental calls; with it the stage read
the extraction (setup, hold and 47 pins over their slew limit), repaired 6 cells, 1 buffer and
56 hold buffers, and started the detailed route of every wire again from the guides.

Sign-off of the detailed-route database
---------------------------------------

With the ECO stage stopped, the detailed-route database of the run was copied to a second clean
clone of the same flow content (commit 41e0302), taken as the ECO stage's output (what the stage
does when it keeps nothing), filled by ``flow/fill.tcl`` and streamed by ``flow/gds.py``, and
``signoff run signoff/dunkeld_sse.toml -j 3`` was run on it (4,429 s, beside the running ECO
stage). The lines::

    FAIL  antenna      1 of 2 items passed
            fail pending/*: nothing fails under the pending row dunkeld_sse:antenna: remove the row
    OPEN  electrical   11 of 19 items passed
            fail slew/func/ss_100C_1v60: 47 pins over; worst u_resampler/_0533_/B 2.231 ns (at most 0.75)
            fail capacitance/func/ss_100C_1v60: 1 pins over; worst u_blend/place9898/X 400 fF (at most 353.4)
    FAIL  slack        39 of 45 items passed
            fail hold/func/ss_100C_1v60: -0.29323 ns (at least 0), u_band_ram1/g_read0.rdata_q[21]$_DFF_P_/Q
                 to u_corr_seq/g_row[1].u_row/g_stream[0].value[26]$_DFF_P_/SCD; 5 of 15759 endpoints miss
            fail hold/func/ff_n40C_1v95: -0.12741 ns (at least 0), ...; 21 of 15759 endpoints miss
    OPEN  clocks       15 of 16 items passed
            fail port_skew/func/ss_100C_1v60/clk: 0.62208 ns (at most 0.5), u_core_reset/second_q$_DFF_PN0_/CLK
                 at 6.855, mean 6.233; 3 of 96 port registers over
    PASS  mutants      2 of 2 items passed
            note: survivor 0 (all), survivor 94 (control), survivor 99 (control)
    FAIL  record       15 of 18 items passed
    SIGNOFF FAIL dunkeld_sse (not signed off): 25 passed; failed: antenna, slack, record; open: clocks, electrical

.. list-table::
   :header-rows: 1

   * - figure
     - run of 7c54a8f
     - detailed-route database of 96290db
   * - setup at ss, tt, ff (func); ss (shift)
     - +1.409, +3.929, +4.818; +0.839 ns
     - +1.263, +4.049, +4.867; +1.769 ns
   * - hold at ss, tt, ff
     - +0.123, +0.055, +0.012 ns
     - -0.293, -0.200, -0.127 ns
   * - antenna nets
     - 1
     - 0
   * - slew over 0.75 ns at ss; capacitance
     - 30 pins (29 on clock nets); none
     - 47 pins (1 on a clock net); 1 pin
   * - port skew at ss; clock slew at tt
     - 1.463 ns; 158.63 ps
     - 0.622 ns; 140.16 ps
   * - ``clk`` mean arrival at the port registers, ss / tt / ff
     - 4.726 ns at ss (own clock report)
     - 6.233 / 3.470 / 2.254 ns
   * - power; IR drop
     - 115.52 mW; 0.046%
     - 115.04 mW; 0.046% (0.821 mV)
   * - wire; vias; placed cells
     - 2,370,539 um; not recorded; 72,792
     - 2,396,453 um; 512,131; 73,395
   * - mutants caught (all; control logic)
     - 29 of 30; 17 of 20
     - 29 of 30; 18 of 20

The antenna row's failure is the stale pending row only, and the record failure compares with
runs/signoff.csv of the run of 7c54a8f (setup, hold and excepted endpoints moved). The hold
misses were not traced past the report: the stage's last wire repair follows its hold repair,
and the ECO's hold repair (56 buffers on its extraction) did not complete. The slew misses at
the loads of ``u_blend/place9898`` were not traced. The own checks of ``make signoff`` were not
run on this database.
