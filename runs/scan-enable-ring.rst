Scan enable and test mode into ring_clk
=======================================

Both sign-off modes hold ``scan_en`` and ``test_mode`` constant (``func.sdc`` at 0, ``shift.sdc``
at 1), so their paths are timed in the flow only, where the constraints leave both pins free.
Into ``clk`` the flow bounded their setup paths at 40 ns, the shift period, and kept their hold
checks against the 0 ns outside budget. Into ``ring_clk`` the flow constraints set a full false
path from both pins, so no analysis timed ``scan_en`` at the scan-enable pins of chain 7 and of
the ring slice's clock gates, nor ``test_mode`` at the ring flops' reset pins, although the
constraints' comment said that these paths were timed in ``shift.sdc``.

The false path is replaced by the same 40 ns ``set_max_delay`` as into ``clk``. A second
exception removed part of the hold checks: the crossings' ``set_false_path -hold -from [get_clocks
clk]`` reaches every pin of the 92 core-to-ring crossing flops, and both pins count from ``clk``.
The crossings' hold exceptions now end at the D pins of those flops (and of the ring-to-core
ones), which is where the crossing data arrives.

Run
---

``make place THREADS=4`` in the worktree of this branch, from an empty build folder, with the
constraints of commit 4644f6d (the 40 ns bound, crossings unchanged). Synthesis to detailed
placement took 12 min. The placement does not depend on the crossings' change, since no stage
up to detailed placement repairs hold. The paths were then read on ``4_2_detail_place.odb`` in
an OpenROAD session that loads the stage as the flow does (flow constraints, placement estimate,
ideal clocks), with the crossings of commit 687772e.

.. list-table:: paths from ``scan_en`` and ``test_mode`` into each clock, detailed placement
   :header-rows: 1

   * - paths
     - endpoints timed, before (setup / hold)
     - endpoints timed, after (setup / hold)
     - worst setup or recovery slack, ss (ns)
     - worst hold or removal slack, ss / ff (ns)
   * - ``scan_en`` to ``clk``
     - 7,636 / 7,636
     - 7,636 / 7,636
     - +22.418
     - +1.204 / +0.401 (``u_line_ram1/g_read1.rdata_q[2]`` SCE)
   * - ``scan_en`` to ``ring_clk``
     - 0 / 0
     - 209 / 209 (205 flops of chain 7, 4 ``sdlclkp``)
     - +27.868 (``u_ring/u_status_receive/data_q[32]`` SCE)
     - +3.383 / +1.193 (``u_ring/u_status_receive/u_request_sync/second_q`` SCE)
   * - ``test_mode`` to ``clk``
     - 1,400 / 1,400
     - 1,400 / 1,400
     - +28.655
     - +0.843 / +0.308
   * - ``test_mode`` to ``ring_clk``
     - 0 / 0
     - 151 / 151 (145 RESET_B, 6 SET_B)
     - +31.423
     - +0.742 / +0.294 (``u_ring/u_status_receive/data_q[86]`` RESET_B)

With the 40 ns bound alone, 117 of the 209 scan-enable pins and 59 of the 151 reset pins on
``ring_clk`` had a hold check; the missing ones were exactly the 92 crossing flops (88
``u_status_receive/data_q`` and four first synchronizer stages). The register crossings are
unchanged by the D-pin exceptions: 92 setup paths from ``clk`` registers into ``ring_clk`` and 24
the other way, each under the 13 ns bound, and none with a hold check.

Checks on the same database:

- the flow's CI checks (``flow/ci_checks.tcl`` and the floorplan check, as ``make ci-flow`` runs
  them, on the global placement of this build): ``ci: every endpoint constrained``, no constraint
  that matches nothing, ``floorplan check: all passed``;
- ``signoff run signoff/dunkeld_sse.toml --early build/flow/4_2_detail_place.odb``: ``SIGNOFF
  PARTIAL dunkeld_sse (not signed off): 5 passed``, with ``timed_endpoints=34782 exceptions=10
  excepted_endpoints=3586 max_delays_ns=13``. The same run with the crossings before commit
  687772e gives the same figures, so sign-off's two modes see the same paths.

Not run: the clock tree and later stages with these constraints, so the slack with a built tree
and whether the flow's hold repair adds cells on these paths are not known. The input budget
counts from the mean ``clk`` arrival at the port registers (5.204 ns at ss in the run of commit
f999965, against 2.044 ns for ``ring_clk``), so the tree should add about 3 ns of hold slack into
``ring_clk``; a full run shows it.
