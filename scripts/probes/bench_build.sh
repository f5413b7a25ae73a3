#!/bin/bash
# builds the top-level bench at LANES from the rtl folder RTL into build/probe/NAME, as
# scripts/lanes.sh does; with MARKERS=report the copy prints a stitch_sof that differs from the
# expected beat ("sof differs at beat N") instead of failing on it
#   bench_build.sh NAME RTL LANES
set -eu
name=$1
rtl=$2
lanes=$3
work=build/probe/$name
rm -rf "$work"
mkdir -p "$work/models"

for model in $PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_*_8.v; do
    sed 's/parameter VERBOSE = 1/parameter VERBOSE = 0/' "$model" \
        > "$work/models/$(basename "$model")"
done

sed "s/^\(\s*\)dunkeld_sse\s*dut\b/\1dunkeld_sse #(.LANES($lanes)) dut/" tb/dunkeld_sse_tb.sv \
    > "$work/bench.sv"
grep -q "LANES($lanes)" "$work/bench.sv"
if [ "${MARKERS:-}" = report ]; then
    check='line_expected = line_expected \&\& got === want;'
    lenient='line_expected = line_expected \&\& {got[9], got[7:0]} === {want[9], want[7:0]};'
    report='if (got[8] !== want[8]) $display("sof differs at beat %0d", output_index);'
    sed -i "s/$check/$lenient $report/" "$work/bench.sv"
    grep -q "sof differs" "$work/bench.sv"
fi

files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' \
    | sed "s#rtl/#$rtl/#g")
verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --assert \
    --top-module dunkeld_sse_tb -Mdir "$work/obj" \
    tb/models/sky130_fd_sc_hd__sdlclkp_1.v "$work"/models/sky130_sram_*.v $files \
    "$work/bench.sv" > "$work/build.log" 2>&1
echo "built $work/obj/Vdunkeld_sse_tb"
