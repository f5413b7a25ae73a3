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
