Runs
====

Slack is the worst at ss (setup) and ff (hold) as the stage reports it; overflow is the global
router's total where it was run. Area includes the eight macros (1,938,686 um2).

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - area (um2)
   * - trial floorplan with turned macros (flow-turned-macros)
     - detailed placement
     - -9.87
     - -23,042
     - -0.06
     - not run
     - not run
     - not recorded
   * - first placement, commit 177540c (flow-first-placement)
     - detailed placement
     - +0.76
     - 0
     - +0.07
     - 221 (trial global route, -0.47 ns there)
     - not run
     - 2,436,206
   * - kit adder map and default SYNTH_ARGS (synthesis-settings-placed)
     - detailed placement
     - -3.11
     - -19.40
     - +0.08
     - not run
     - not run
     - 2,394,981
   * - ci-flow with the committed flow SDC, RTL of commit 177540c (flow-first-placement, Open)
     - global placement
     - +1.87
     - 0
     - not reported
     - not run
     - not run
     - not recorded
   * - committed flow SDC, RTL of commit 177540c, constraints of commit b8d65ed
     - detailed placement
     - +1.87
     - 0
     - +0.07
     - not run
     - not run
     - 2,460,950
