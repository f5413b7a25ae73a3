#!/bin/bash
# builds the top-level bench with dunkeld_sse at another lane count and runs it against the model
set -eu
lanes=$1
shift
work=build/lanes/$lanes
rm -rf "$work"
mkdir -p "$work/models"

# kit models: the SRAMs print every access unless VERBOSE is cleared
for model in $PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_*_8.v; do
    sed 's/parameter VERBOSE = 1/parameter VERBOSE = 0/' "$model" > "$work/models/$(basename "$model")"
done

# the bench itself never overrides a parameter; this copy does
sed "s/^\(\s*\)dunkeld_sse\s*dut\b/\1dunkeld_sse #(.LANES($lanes)) dut/; s/^\(\s*\)dunkeld_sse\s*#([^)]*)\s*dut\b/\1dunkeld_sse #(.LANES($lanes)) dut/" \
    tb/dunkeld_sse_tb.sv > "$work/bench.sv"
grep -q "LANES($lanes)" "$work/bench.sv"

files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --assert \
    --top-module dunkeld_sse_tb -Mdir "$work/obj" \
    tb/models/sky130_fd_sc_hd__sdlclkp_1.v "$work"/models/sky130_sram_*.v $files "$work/bench.sv" > "$work/build.log" 2>&1

status=0
for test in "$@"; do
    if "$work/obj/Vdunkeld_sse_tb" "+test=$test" "+lanes=$lanes" +period_ns=13.333 \
        > "$work/$test.log" 2>&1 \
        && grep -qx "BENCH PASS" "$work/$test.log" && ! grep -q "BENCH FAIL" "$work/$test.log"; then
        echo "lanes $lanes $test: BENCH PASS"
    else
        echo "lanes $lanes $test: FAILED, see $work/$test.log"
        status=1
    fi
done
exit $status
