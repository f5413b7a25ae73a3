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

LAYOUT

## Targets and results

RESULTS

## Status

STATUS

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

Other targets: `make synth`, `make floorplan`, `make place` (the flow stages, each rerun only when
the content of its inputs changes; `build/` holds every result), `make cases` (regenerates
`tests/cases` from the model) and `make lanes` (the bench at 6 and 12 lanes).
