#!/bin/bash
# four-state simulation in icarus from reset: no control output of dunkeld_sse may be unknown
set -u
# a gate-level netlist, if given, replaces the rtl
netlist=${1:-}
work=build/fourstate
bench=tb/fourstate/dss_fourstate_tb.v

fail() {
    echo "fourstate: $1"
    echo "FOURSTATE FAIL"
    exit 1
}

for tool in iverilog vvp python3 awk; do
    command -v $tool > /dev/null || fail "$tool not found"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
[ -f "$cells/sky130_fd_sc_hd.v" ] || fail "no cell models under $cells"

if [ -n "$netlist" ]; then
    [ -f "$netlist" ] || fail "no netlist $netlist"
    sources=$netlist
    work=$work/gate
else
    sources=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') \
        || fail "cannot read design.json"
    work=$work/rtl
fi
rm -rf "$work"
mkdir -p "$work/models"

# kit sram models, quiet, with the memory declared ahead of its first use for icarus
for model in $PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_*_8.v; do
    awk '
        /^reg \[DATA_WIDTH-1:0\] +mem \[0:RAM_DEPTH-1\];/ { next }
        { sub(/parameter VERBOSE = 1/, "parameter VERBOSE = 0"); print }
        /output \[DATA_WIDTH-1:0\] dout1;/ { print "  reg [DATA_WIDTH-1:0] mem [0:RAM_DEPTH-1];" }
    ' "$model" > "$work/models/$(basename "$model")"
    grep -q "parameter VERBOSE = 0" "$work/models/$(basename "$model")" || fail "cannot quieten $model"
done

# the kit's own cell models, the clock gate latch included; flops get a unit
# clock-to-q so that a gated clock never races the data in a netlist
iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY=#1 -s dss_fourstate_tb -o "$work/fourstate.vvp" \
    "$bench" "$work"/models/*.v $sources "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" \
    > "$work/build.log" 2>&1 || { tail -20 "$work/build.log"; fail "compile failed, see $work/build.log"; }

started=$SECONDS
timeout 600 vvp -n "$work/fourstate.vvp" > "$work/run.log" 2>&1
status=$?
grep -E "^(check |ring byte )" "$work/run.log"

# the design's own assertions, which icarus reports as ERROR lines
asserts=$(grep -c "^ERROR:" "$work/run.log")
if [ "$asserts" -eq 0 ]; then
    echo "check design assertions: PASS, none failed"
else
    echo "check design assertions: FAIL, $asserts failed, first:"
    grep -m 1 -A 1 "^ERROR:" "$work/run.log"
fi
echo "fourstate: simulation took $((SECONDS - started)) s, log in $work/run.log"
[ $status -eq 0 ] || fail "vvp exited with $status"
[ "$asserts" -eq 0 ] || fail "a design assertion failed"
grep -q "^FOURSTATE FAIL" "$work/run.log" && fail "a check failed"
grep -qx "FOURSTATE PASS" "$work/run.log" || fail "no FOURSTATE PASS line"
echo "FOURSTATE PASS"
