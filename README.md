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

![Placed layout: two SRAM rows with the logic in the central band](runs/dunkeld_sse_placed.png)

The picture is the detailed placement of commit 177540c (north up, pixel flow west to east).

## Targets and results

Figures come from the runs named in the last column (records in [runs/](runs/runs.rst)). Nothing
here is signed off: the block has been taken through clock tree and global route, but not yet
through detailed routing and the full `signoff` run.

| target | requirement | measured | run |
|---|---|---|---|
| function | stitched output equals the reference model | all 12 bench runs match, lock, design, coverage and mutants pass | `signoff --only lock,design,bench,coverage,mutants`, commit 13b0137 |
| throughput | 1 pixel per cycle | 1.000 | bench `workload`, commit 13b0137 |
| latency | at most 2,100 cycles | 2,082 | bench `workload`, commit 13b0137 |
| core clock | 13.333 ns at ss, 0.4 ns uncertainty, 5% derate | detailed placement WNS +1.87 ns, TNS 0 (committed flow SDC, ideal clocks, placement parasitics) | `make place`, RTL of commit 177540c, constraints of commit b8d65ed |
| hold | 0.05 ns uncertainty at ff | +0.07 ns at detailed placement; -0.07 ns (TNS -0.28 ns) after global route | `make place`, as above; runs/flow-clock-tree-and-route.rst |
| clock tree | port registers within 2% of the period or 300 ps of the mean | within 0.27 ns; SRAM clock pins within 0.418 ns (limit 0.5) | runs/flow-clock-tree-and-route.rst, runs/clock-tree.rst |
| global route | no overflow | 0 overflow; WNS +0.29 ns, TNS 0 with routing parasitics | runs/flow-clock-tree-and-route.rst |
| outline | 2:1, 45% starting utilization | core 2,464.2 x 1,232.2 um, 44.8% | runs/flow-first-placement.rst |
| size | about 37,000 placed cells, LANES 6 to 12 | LANES 6 (smallest count); 64,510 synthesized cells | runs/trial-synthesis.rst |
| constraints | port budgets, derates, exceptions | `signoff --early` passes lock, exceptions, constrained, sdc and taps | `signoff --early` on the global placement of `make ci-flow` |
| static IR drop | 3% per rail | not measured | |
| detailed route, DRC, LVS, antennas | clean | detailed route started, not finished in this session; DRC and LVS not run | |

## Status

Closed: the trial netlist. The specification, interface, review table and test plan are in
doc/, the reference model and its cases in model/ and tests/cases/, the RTL at full size in rtl/
(LANES = 6), the self-checking bench in tb/, the constraints by mode in constraints/, and the
flow from synthesis through detailed placement in flow/ with its CI checks.

Open: detailed routing, fill and GDS (the stages are written, `make route`, and were first run
after global route reached no overflow); the full sign-off run in both modes at every corner;
gate-level simulation; the flow-correlation record; RTL freeze. After global route 542 pins
exceed the 0.75 ns slew limit and a few hold endpoints miss by up to 0.07 ns
(runs/flow-clock-tree-and-route.rst). The own checks that are written and seen to fail on a bad
input are listed in runs/own-checks.rst: the model check, the four-state simulation, the floorplan
check, the CI flow checks, the lane-count bench, the scan shift simulation and the clock report.
The RTL is not frozen.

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

Other targets: `make synth`, `make floorplan`, `make place`, `make cts`, `make global-route`,
`make route` (the flow stages, each rerun only when the content of its inputs changes; `build/`
holds every result), `make cases` (regenerates `tests/cases` from the model), `make lanes` (the
bench at 6 and 12 lanes), `make fourstate` (four-state reset simulation), `make scan-shift`
(scan shift through every chain of the placed netlist) and `make clocks` (clock arrival and skew
on the clock-tree database).
