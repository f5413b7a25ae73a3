Own checks seen to fail
=======================

Each check that the project writes was run once on a bad input and failed as it should.

.. list-table::
   :header-rows: 1

   * - check
     - bad input
     - what it printed
   * - ``model/check_model.py``
     - a scratch copy with phase 5 of the coefficient table changed to (-9, 103, 38, -4) and one
       bit of ``workload/expect.hex`` flipped
     - ``coefficient table differs from the kernel``, ``workload: expect.hex differs from the
       model``, ``2 checks failed``, exit 1
   * - ``scripts/fourstate.sh``
     - a scratch copy of the RTL whose ``stitch_valid`` register in ``dss_out_fifo`` has no reset
     - ``check stitch_valid: FAIL, unknown on 12758 clk edges, first at 20.001 ns``, then
       ``FOURSTATE FAIL``, exit 1
   * - ``scripts/check_floorplan.tcl``
     - a copy of the placed database with ``u_line_ram1`` flipped to R0
     - see floorplan-check-flipped-macro.rst, exit 1
   * - ``scripts/check_floorplan.tcl``, south-row top edges (commit cdda153)
     - the release run's global-placement database, whose south-row top edges lie 0.8 um above
       the 6.9 um grid
     - ``FAIL macro u_band_ram1: south row, MX, 1.18 um from the core edge, top edge 428.60 um``
       and the same for ``u_ref_ram``, ``u_line_ram1`` and ``u_line_ram2``; the placement of
       the changed floorplan passes them (top edges 428.10 and 483.30 um); ``floorplan check: 4
       failed``, exit 1
   * - ``scripts/check_floorplan.tcl``, channel rows (commit d2fa412)
     - the global-placement database of the run of commit f999965, whose channels kept their
       rows across the whole width under soft blockages
     - ``FAIL channel rows: 897 rows reach more than 14.6 um into one of 6 channels``,
       ``floorplan check: 1 failed``, exit 1; the global placement of the floorplan with the
       channel rows cut passes it (``0 rows``)
   * - ``scripts/check_floorplan.tcl``, pin sides with the clock ports' nets marked as clock
       (routability-driven global placement marks them so; the check had counted signal nets
       only and failed ``pins clk: 0 on the south edge`` in CI on commit e09f16c)
     - a copy of the global-placement database of the run of commit 25612b7 with the ``clk``
       pin moved to the north edge (OpenROAD's Python API)
     - ``FAIL pins clk: 1 on the south edge, misplaced: clk``, ``floorplan check: 1 failed``,
       exit 1; the database as placed passes (``pins clk: 1 on the south edge``, ``pins ring_*:
       20 on the north edge``)
   * - ``flow/ci_checks.tcl`` (in ``make ci-flow``)
     - the committed constraints of commit 13b0137, where ``rst_n`` and ``ring_rst_n`` had a bound
       but no input delay
     - ``There are 2 input ports missing set_input_delay``, ``check_setup found unconstrained or
       unclocked timing``, make stopped
   * - ``scripts/lanes.sh``
     - a scratch copy of the RTL under build/ whose blend rounds with 511 in place of 512
       (``dss_blend.v``, the feather sum), run as ``scripts/lanes.sh 6 workload``
     - ``lanes 6 workload: FAILED``, exit 1; the bench log ends in ``BENCH FAIL`` at the first
       stitched beat that differs from the model
   * - ``scripts/scan_shift.sh``
     - a copy of the placed netlist with the SCD pin of one flop of chain 3 moved so that the
       flop before it is skipped
     - ``chain 3: 1078 flops, FAIL, 584 of 1142 bits differ``, ``scan_out follows scan_in 1077
       cycles late``, ``SCAN FAIL``, exit 1
   * - ``scripts/clock_report.tcl``
     - a copy of the clock-tree database with two delay cells before the clock pins of four port
       registers
     - ``FAIL ss clk port register skew: 1.646 ns``, ``CLOCKS FAIL``, exit 1 (runs/clock-tree.rst)
   * - ``scripts/correlation.tcl`` (``make correlation``)
     - the report step on the routed block's extraction with a layer file whose met2 capacitance
       is 10% above the fitted value (the other layers at their fitted values)
     - ``FAIL rc met2: the set-up is more than 5% off the extraction (capacitance +10.0%)``,
       while met1, met3 and met4 passed, then ``CORRELATION FAIL``, exit 1
       (runs/flow-correlation.rst)
   * - ``scripts/correlation.tcl`` against sign-off's timing of the final database (commit
       73428c8)
     - the report step on the stage databases of the run of commit 959b4e7 up to its global
       route, with that run's set-up margins (floorplan 7.5 ns, detailed route 0.1 ns); the
       sign-off step with a sign-off timing file dated before the final database. Both with a
       timing file in the layout of sign-off's rows, since no sign-off timing existed
     - ``FAIL margin floorplan: setup_margin(floorplan) is set in .../margins.tcl, but the stage
       applies no margin``, ``CORRELATION FAIL``, exit 1; ``FAIL correlation signoff:
       .../sta_stale.tsv is older than .../6_grt.odb, so not sign-off's timing of it``, then
       ``FAIL margins: 0 sign-off endpoints read``, ``CORRELATION FAIL``, exit 1
       (runs/flow-correlation.rst)
   * - ``scripts/read_paths.tcl`` (``make read-paths``)
     - the routed database of commit a3b5de8 with a parasitics file name that does not exist
     - ``cannot read file build/signoff/dunkeld_sse/parasitics/missing.spef``, exit 1
   * - ``scripts/check_views.tcl`` (``make check-views``)
     - the views of the a3b5de8 routed database with the ss timing model copied over the tt model
     - 21 FAIL lines, the first ``FAIL tt_025C_1v80 setup west stream inputs at clk: 26 of 26
       ports off, band_data[0] -1.515 against -1.072``, then ``VIEWS FAIL``, make exit 2
   * - the ECO stage's route verdict (``flow/eco.tcl``: violations counted on the router's report,
       the stage's database not kept while any remain)
     - the route of the run of commit 5dd17fd, capped at 24 iterations, which ended with 3 shorts
       on li1
     - ``eco: 3 violations after the route; rip-up round 1``, followed by the report's lines (the
       run was stopped in the rip-up round, before the verdict; runs/eco-first-attempt.rst)
   * - ``scripts/clock_report.tcl`` with ``CLOCK_EXTRACT_STAGE`` (the extraction of a routed stage,
       commit 85ff420)
     - the global-route database of the rebuild of commit c667e6d named as ``CLOCK_ODB`` with
       ``CLOCK_EXTRACT_STAGE=7_drt``
     - ``clock_report: CLOCK_EXTRACT_STAGE 7_drt: build/flow/7_drt.odb is missing or is not the
       database build/flow/6_grt.odb``, ``CLOCKS FAIL``, exit 1
   * - ``tb/dunkeld_sse_tb.sv``, the reset checks of commit 5e292a1 (beats before the control set,
       swath in a ring reset, the reset points)
     - scratch copies of the RTL, of the bench and of three cases' ``case.hex``, one for each check
     - the messages listed in runs/bench-resets-in-traffic.rst, each followed by ``BENCH FAIL``
