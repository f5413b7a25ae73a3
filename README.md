# Dunkeld-SSE

Dunkeld-SSE is the swath overlap stitching engine for one sensor seam of a wafer-inspection image
ASIC. It registers each incoming swath against the overlap band of the previous swath by
normalized cross-correlation over an 81-offset window, resamples the swath by the measured
subpixel offset with a separable bicubic filter, matches gain and offset per overlap column by
running least squares, and feathers the two swaths together, at one pixel per cycle. It is one
hard block, `dunkeld_sse`, on sky130hd at 75 MHz with eight SRAM macros from sky130_sram_macros,
taken through OpenROAD-flow-scripts synthesis and the project's own Tcl stages.

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), the design review in
[doc/design_review.rst](doc/design_review.rst) and the test plan in
[doc/testplan.rst](doc/testplan.rst).

![Routed layout: two SRAM rows with the logic and its wiring in the central band](runs/dunkeld_sse_routed.png)

The picture is the routed block of commit a3b5de8, signal layers met1 to met4 (north up, pixel
flow west to east).

## Targets and results

Figures come from the first full sign-off run, `make signoff` on a clean checkout of commit
a3b5de8 (runs/signoff-first-full.rst), unless the last column names another run. The block is
not signed off: that run ends SIGNOFF FAIL with four checks failed, each listed in
signoff/pending.

| target | requirement | measured | run |
|---|---|---|---|
| function | stitched output equals the reference model | all bench runs match on the RTL, the synthesized and the routed netlist; routed netlist proved equal to the synthesized one; RTL match proved but for 18 of 23,521 points (divider), which held over 20,000 random cycles | signoff bench, gatesim, equiv, rtl |
| coverage and mutants | 90% of lines and branches; mutants caught | 98.6% lines, 97.0% branches; 90% of mutants, 75% in control logic | signoff coverage, mutants |
| throughput | 1 pixel per cycle | 1.000 | bench `workload` |
| latency | at most 2,100 cycles | 2,082 | bench `workload` |
| core clock | 13.333 ns, 0.4 ns setup uncertainty, extracted parasitics | setup slack +1.542 ns at ss, +3.972 tt, +4.859 ff (func); +3.512 ns at ss (shift) | signoff slack |
| hold | 0.05 ns uncertainty | +0.034 ns at ff, +0.103 tt, +0.245 ss | signoff slack |
| clock tree | port registers near their mean; clock slew 150 ps | port registers within 0.339 ns of the mean (limit 0.5); clock slew 186.8 ps at tt on 10 pins (miss) | signoff clocks |
| slew and capacitance | 0.75 ns; Liberty limits | 30 pins over 0.75 ns at ss (worst 1.396 ns), 2 SRAM outputs over 27.56 fF (misses) | signoff electrical |
| routing | met1 to met4, DRC and LVS clean | 0 router violations; DRC 0 markers; LVS clean; 2 antenna nets (miss) | signoff routing, drc, lvs, antenna |
| outline | 2:1, 45% starting utilization | die 2,484.46 x 1,253.92 um (3,115,314 um2), core 2,464.22 x 1,232.16 um (3,036,313 um2), 44.82% | frozen outline; floorplan check |
| size | about 37,000 placed cells, LANES 6 to 12 | LANES 6 (smallest count); 64,502 synthesized and 73,205 placed cells | signoff size, placement |
| static IR drop | 3% per rail | 0.046% with every top strap as a feed point (estimate, see Status) | signoff ir |
| power | at the workload | 113.6 mW, of it 68.1 in the macros (5 mW each assumed by the specification) | signoff power |
| flow correlation | unit R and C within 5% of the extraction; stage margins cover the slack loss | resistance within 5%; capacitance 12 to 21% high on met1 to met4; floorplan, placement and clock-tree margins exceeded (miss) | `make correlation` on the databases of the clean run, runs/flow-correlation.rst |

Timing of the SRAM paths rests on the macros' typical views at every corner and is an estimate.

## Status

RTL freeze is declared at commit a3b5de8, with the outline above. An RTL change from here on
needs a reason from a report, a review or a failing test; the one since then moved a register in
`dss_stream_ctrl` below the declarations it reads, since Icarus rejected the order (the
four-state check failed); the synthesized netlist is unchanged by it but for source-line
attributes.

Closed: the trial netlist, and the first full pass to GDS. Scan is stitched by location into
eight chains after global placement; the clock trees, global route, antenna repair, detailed route
on met1 to met4, fill and GDS are scripted stages that each save their database; `make signoff`
rebuilds all of it from a clean checkout and runs the project's own checks (3 h 22 min at 8
threads: 2 h 32 min to GDS, 43 min for the sign-off run); coverage is in CI.

Open, listed in signoff/pending with their figures:
- antenna: the tied macro pins of the band RAMs hang on one tie cell across the core
  (`flow/eco.tcl` gives each tied macro pin a tie cell beside the macro; its first run stopped in
  the incremental detailed route on reset pins without access points, runs/eco-first-attempt.rst);
- electrical and clocks: long clock-gate branch and SRAM output nets, and one leaf of the tree;
- the flow-correlation record: the set-up's unit capacitance is 12 to 21% above the extraction,
  and the floorplan, placement and clock-tree stage margins are smaller than the slack those
  stages lose to sign-off;
- record: no runs/signoff.csv yet.

Not measured yet: the static drop with the real feed points (the command was given none, so it
fed every top strap); the hand-off views (LEF, Liberty timing model, SPEF).

The own checks that are written and seen to fail on a bad input are listed in
runs/own-checks.rst: the model check, the four-state simulation, the floorplan check, the CI flow
checks, the lane-count bench, the scan shift simulation, the clock report and the
flow-correlation record.

## Building and testing

Required tools, all installed on the project's machines: the `signoff` command (the project's
sign-off), Verilator 5, Yosys with read_slang, OpenROAD and OpenROAD-flow-scripts
(`$FLOW_HOME`), the sky130A kit with sky130_fd_sc_hd and sky130_sram_macros (`$PDK_ROOT`), KLayout,
Python 3 and GNU make.

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the model's self-check, `signoff run signoff/dunkeld_sse.toml --only
lock,design,bench,coverage,mutants`, the flow through global placement with its checks (unconstrained
endpoints, constraints that match nothing, illegal macros, unconnected supplies and the floorplan
targets), and `signoff run --early` on the placed database. It ends with a line
`N passed, M failed`.

`make signoff` rebuilds everything from a clean checkout to GDS, runs `signoff run
signoff/dunkeld_sse.toml` in full and then the project's own checks (floorplan, clock report,
four-state simulation, scan shift on the routed database, flow correlation), and writes each
step's time to build/signoff/make_signoff.txt. Its first run took 3 h 22 min at 8 threads; it runs
outside CI. `make correlation` runs the flow-correlation record alone on the routed
database. `make eco` runs the repair stage on the routed database (`flow/eco.tcl`), which is
not yet part of `make route`.

Other targets: `make synth`, `make floorplan`, `make place`, `make cts`, `make global-route`,
`make route` (the flow stages, each rerun only when the content of its inputs changes; `build/`
holds every result), `make cases` (regenerates `tests/cases` from the model), `make lanes` (the
bench at 6 and 12 lanes), `make fourstate` (four-state reset simulation), `make scan-shift`
(scan shift through every chain of the placed netlist) and `make clocks` (clock arrival and skew
on the clock-tree database).
