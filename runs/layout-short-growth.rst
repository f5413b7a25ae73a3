Layouts of the short-growth mend
================================

Run of commit c9a305f
---------------------

``THREADS=12 SIGNOFF_RECORD=1 make signoff THREADS=12`` in a clean clone of commit c9a305f from an
empty build folder on a new machine, started 00:22 UTC on 2026-12-26. The build folder of the run
of commit 4e8e664 had been lost with the machine before its ECO stage ran.

Synthesis gave 2,404,238 um2 with the macros (2,379,065 at 4e8e664): the frame queue and the
record of band-line positions added 25,173 um2, and ``dss_stream_ctrl`` alone came to 78,424 um2.
The starting utilization of the frozen outline was 48.71% (46.24% at 4e8e664), which the
floorplan check failed at its tolerance of 1.5 points. The placer asked for a density of 0.68, and
its routability mode raised the target step by step to 0.89 without reaching its congestion goal,
then went back to the iteration of least congestion::

   [INFO GPL-0057] Target density at minimum routing congestion: 0.8386
   [INFO GPL-1005] Routability final weighted congestion: 1.0821
   [INFO GPL-1012] Total routability artificial inflation: 135537.50 (+22.66%)

After the clock tree (setup +1.53 ns, hold +0.05 ns after its repair) the cells covered 0.86 to
1.01 of the 50 um squares just above ``u_band_ram1`` between x = 50 and 350 um
(``scripts/probes/density_west.tcl``), where the run of 40e0d6a, which failed in the same stage,
had 0.65 to 0.98. The global-route stage:

.. list-table::
   :header-rows: 1

   * - step
     - share of the resources
     - overflow
   * - first whole route (setup +0.34 ns, hold -0.08 ns)
     - 46.78%
     - 0
   * - after the first wire repair (179 buffers) and the setup and hold repairs
     - 48.95%
     - 0
   * - after the first antenna rounds (2,302 diodes)
     - 50.28%
     - 0
   * - after the second wire repair (176 buffers)
     - 51.12%
     - 168, of whose 25 boxes 16 lie at x = 200 to 300 um, y = 400 to 500 um
   * - after the second setup and hold repairs (hold -2.067 ns at
       ``u_corr_seq/g_row[1].u_row/chain[95]`` SCD before it, -0.557 ns after)
     - 54.14%
     - 1,901
   * - after the second antenna rounds (1,007 diodes in the first three)
     - 56.06%
     - 4,524

Each overflowing route was routed again with the overflow allowed, and the stage went on to its
last wire repair with 1,620 pins over the slew limit. This is the course of the run of 0dd890f
(runs/layout-global-route-met1.rst), whose stage failed at that repair. The run was stopped there,
at 02:58 UTC, for the run below. No detailed route, ECO, sign-off run or own check ran on it.

Smaller frame queue: commit 3bba1f5
-----------------------------------

A queued marker line lies within 16 lines of the swath line, so the queue keeps its five low bits
and the first three entries are rebuilt in full from the swath line. Generic synthesis of
``dss_stream_ctrl`` (Yosys ``synth``, ``abc`` on the typical library): 47,646 um2 before c9a305f,
66,709 at c9a305f and 57,877 at 3bba1f5. In the flow, synthesis gives 2,390,333 um2 with the
macros and the starting utilization is 47.37%; the floorplan check's tolerance is 2.5 points. The
placer's routability mode ended at a target density of 0.77 (weighted congestion 1.0636,
inflation +17.07%).

``THREADS=12 SIGNOFF_RECORD=1 make signoff THREADS=12`` in a clean clone of commit 3bba1f5 from an
empty build folder, started 02:46 UTC. Stage times: synthesis 92 s, floorplan 35 s, global
placement 555 s, detailed placement 92 s, clock tree 360 s (setup +1.65 ns, hold +0.04 ns after
its repair), global route 2,089 s. The global-route stage:

.. list-table::
   :header-rows: 1

   * - step
     - share of the resources
     - overflow
   * - first whole route
     - 43.75%
     - 0
   * - after the clock-wire repairs, the gate balancing (144 delay buffers) and the first wire
       repair (118 buffers)
     - 45.07%
     - 0
   * - after the setup and hold repairs (37 hold buffers)
     - 45.10%
     - 0
   * - after the first antenna rounds (2,020 diodes; 301 pins over the slew limit after them)
     - 45.50%
     - 0
   * - after the second wire repair (116 buffers)
     - 45.68%
     - 0
   * - after the second setup and hold repairs (58 hold buffers)
     - 45.74%
     - 0
   * - after the second antenna rounds (758 diodes; 206 pins over the slew limit after them)
     - 45.97%
     - 0
   * - after the last wire repair (34 buffers; 186 pins over the slew limit after it)
     - 46.10%
     - 0

The stage ended with setup +0.32 ns and hold -0.03 ns (total -0.60 ns) at ss and ff on its
estimate.

The detailed route started at 03:42 UTC (12 threads). Violations after each iteration:

.. list-table::
   :header-rows: 1

   * - iterations
     - violations
   * - 0 to 4
     - 56,274, 38,908, 37,338, 13,511, 4,361
   * - 5 to 9
     - 2,130, 1,192, 712, 572, 491
   * - 10 to 15
     - 296, 178, 147, 141, 133, 84
   * - 16 to 29
     - 29, 29, 29, 5, 5, 3, 3, 3, 3, 3, 3, 1, 1, 0

The first antenna round (274 violations, diodes then a new route) was running at 05:48 UTC, when
this was recorded. The stage's extraction, the ECO (``flow/eco.tcl`` of commit 021d969), fill, the
sign-off run and the own checks had not run then.
