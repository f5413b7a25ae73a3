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

The picture is the routed block of the closure run, signal layers met1 to met4 (north up, pixel
flow west to east).

## Targets and results

Figures come from the closure run, `make signoff` (8 threads) in a clean clone built up to
commit 82416bd (runs/signoff-closure.rst gives the commits that each stage was built from), unless
the last column names another run. The block is not signed off: its sign-off run ends SIGNOFF
OPEN, 25 checks passed and four open (antenna, slack, clocks, electrical), each listed with its
figure and cause in signoff/pending. runs/signoff.csv holds that run's figures.

| target | requirement | measured | run |
|---|---|---|---|
| function | stitched output equals the reference model | all bench runs match on the RTL, the synthesized and the routed netlist; routed netlist proved equal to the synthesized one (7,746 registers); 7,764 of 7,782 register next states proved equal to the RTL, and 0 differences in 64 random runs of 20,000 cycles | signoff bench, gatesim, equiv, rtl |
| coverage and mutants | 90% of lines and branches; mutants caught | 98.8% lines, 97.4% branches; 96.7% of mutants (29 of 30), 85% in control logic (17 of 20) | signoff coverage, mutants |
| throughput | 1 pixel per cycle | 1.000 | bench `workload` |
| latency | at most 2,100 cycles | 2,082 | bench `workload` |
| core clock | 13.333 ns, 0.4 ns setup uncertainty, extracted parasitics | setup slack +0.969 ns at ss, +3.558 tt, +4.509 ff (func); +0.610 ns at ss (shift, the reset path from `rst_n`) | signoff slack |
| hold | 0.05 ns uncertainty | -0.0008 ns at ff in func and shift (one endpoint, miss), +0.054 tt, +0.184 ss | signoff slack |
| clock tree | port registers near their mean; clock slew 150 ps | port registers within 0.732 ns of the mean at ss (limit 0.5, miss); clock slew 144.8 ps at tt | signoff clocks |
| slew and capacitance | 0.75 ns; Liberty limits | 7 pins over 0.75 ns at ss (worst 0.842 ns, SRAM address pins, miss); no pin over its capacitance limit | signoff electrical |
| routing | met1 to met4, DRC and LVS clean | 0 router violations; DRC 0 markers; LVS clean; 1 antenna net (miss) | signoff routing, drc, lvs, antenna |
| outline | 2:1, 45% starting utilization | die 2,484.46 x 1,253.92 um (3,115,314 um2, goal at most 3,115,400), core 2,464.22 x 1,232.16 um (3,036,313 um2), 44.82% | frozen outline; floorplan check; signoff goals |
| size | about 37,000 placed cells, LANES 6 to 12 | LANES 6 (smallest count); 64,502 synthesized and 73,903 placed cells | signoff size, placement |
| static IR drop | 3% per rail | 0.046% on VGND (0.821 mV), 0.045% on VPWR, fed over the met5 supply pins (see Status) | signoff ir |
| power | at the workload | 113.2 mW, of it 68.0 in the macros (5 mW each assumed by the specification) | signoff power |
| SRAM reads | half a cycle at ss | worst +2.059 ns (`u_fit_ram`), every macro positive (estimate, typical SRAM views) | `make read-paths`, runs/signoff-closure.rst |
| flow correlation | unit R and C within 5% of the extraction; stage margins cover the slack loss | capacitance within 1.2% and resistance within 3.4% on met1 to met4 (pass); global-route and detailed-route margins hold, floorplan, placement and clock-tree margins exceeded (7.03, 3.54 and 3.36 ns against 5.5, 2.0 and 1.0; miss) | `make correlation` in the closure run, runs/flow-correlation.rst |
| hand-off views | LEF, Liberty at three corners, netlists, SPEF, SDC | built and checked on the first full run's routed database (`VIEWS PASS`, models within 44 ps of flat timing at ss); not yet on the closure run |  `make views`, `make check-views` |

Timing of the SRAM paths rests on the macros' typical views at every corner and is an estimate.

## Status

RTL freeze is declared at commit a3b5de8, with the outline above. An RTL change from here on
needs a reason from a report, a review or a failing test; the one since then moved a register in
`dss_stream_ctrl` below the declarations it reads, since Icarus rejected the order (the
four-state check failed); the synthesized netlist is unchanged by it but for source-line
attributes.

Closed: the trial netlist; the first full pass to GDS; the closure changes of the flow
(runs/signoff-closure.rst): a tie cell beside every tied macro pin, the read registers at their
SRAM data pins, a clock-wire repair after global route, the set-up's capacitance and via
resistance from the kit's rules, stage margins from the measured losses, `scan_en` and
`test_mode` timed at the shift period in the flow, the ECO stage in `make route`, sign-off naming
the SRAM abstracts that the flow reads, CI from an empty build folder, better tests for four
mutant survivors (two more shown equivalent in the test plan), the hand-off views and their check
(`make views`, `make check-views`, doc/integration.rst).

Open, listed in signoff/pending with their figures (runs/signoff-closure.rst has each cause):
- slack: one hold endpoint at ff misses by 0.8 ps, and clocks: the `clk` port registers spread
  0.732 ns from their mean. Both come from the clock-wire repair after global route, which
  chained up to three buffers on branches of a tree that was already balanced. The ECO stage,
  whose hold repair would take the first, was not kept.
- electrical: seven SRAM address and logic pins over 0.75 ns at ss, nets that the last antenna
  repair after global route loaded with diodes.
- antenna: one SRAM address net (`u_fit_ram` `addr0[7]`) that already carries diodes.
- The ECO stage makes one routing attempt and is not kept when it stops: on a routed database
  read back, the incremental detailed route stops on reset pins that no change touched
  (`DRT-1231`), and routing those nets again left violations (runs/eco-first-attempt.rst). The
  other way, routing the changed nets with every other net held as special wiring, is not
  written.
- The placement's tie nets carry their cells' names, which the fill stage now renames; the
  placement script itself still gives them those names.
- Ties for macro pins on the edge that a macro shares with the core boundary stand 88 to 113 um
  from their pins, since no row lies beside such a pin; they pass the antenna rule.
- The insertion delay of `clk` is 4.889 ns at ss (2.725 tt, 1.787 ff), a third of the period;
  most of it is the delay that the free tree takes to wait for the latest clock-gate branch.
  Not reduced yet.
- The project's clock report on the closure run's routed database (wires estimated from
  placement) fails: the `u_psum_ram` clock pin 0.638 ns from the port registers' mean at ss
  (limit 0.5) and the port registers 0.681 ns from the mean of all registers (limit 0.3). The
  floorplan check, the four-state simulation and the scan shift through all eight chains
  (`SCAN PASS`) pass on that run. Its flow-correlation record fails on three margins (see the
  table); the views had not finished when this was written.
- Capture mode (`test_mode` high, `scan_en` low) is not a sign-off mode.

Static IR drop: sign-off feeds the block over its supply pins on their highest layer, the met5
straps, which is where the top-level grid connects. The figure above assumes every met5 strap is
held at the supply along its whole length; the drop of the top-level grid up to those pins adds to
it (doc/integration.rst gives an estimate for straps fed at their ends).

The own checks that are written and seen to fail on a bad input are listed in
runs/own-checks.rst: the model check, the four-state simulation, the floorplan check, the CI flow
checks, the lane-count bench, the scan shift simulation, the clock report, the flow-correlation
record, the read-path report and the check of the views.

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
four-state simulation, scan shift on the routed database, flow correlation, the views and their
check), and writes each step's time to build/signoff/make_signoff.txt. With `SIGNOFF_RECORD=1`
the sign-off run writes its figures to runs/signoff.csv. The first full run took 3 h 22 min at 8
threads; it runs outside CI. `make correlation` runs the flow-correlation record alone on the
routed database, `make read-paths` the read-path report of each SRAM, and `make views` and `make
check-views` the hand-off views (doc/integration.rst). `make route` includes the ECO stage
(`flow/eco.tcl`): repair on the extracted routed block, kept only when its incremental route ends
clean.

The flow's set-up (`flow/setup.tcl`, written to build/setup by `make setup`) gives the excluded
cells, the tree cells, each layer's unit resistance and capacitance and each via's resistance
from the kit's rules, the stage margins, and run-time copies of the SRAM views. The
flow-correlation record (runs/flow-correlation.rst, `make correlation`) holds these against the
routed block's extraction.

Other targets: `make synth`, `make floorplan`, `make place`, `make cts`, `make global-route`,
`make route` (the flow stages, each rerun only when the content of its inputs changes; `build/`
holds every result), `make cases` (regenerates `tests/cases` from the model), `make lanes` (the
bench at 6 and 12 lanes), `make fourstate` (four-state reset simulation), `make scan-shift`
(scan shift through every chain of the placed netlist) and `make clocks` (clock arrival and skew
on the clock-tree database).
