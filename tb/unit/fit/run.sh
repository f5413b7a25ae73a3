#!/bin/sh
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=$root/build/fit
mkdir -p "$build"

# macro model without its access trace
macro=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v
sed 's/parameter VERBOSE = 1 ;/parameter VERBOSE = 0 ;/' "$macro" > "$build/sky130_sram_2kbyte_1rw1r_32x512_8.v"
grep -q 'VERBOSE = 0 ;' "$build/sky130_sram_2kbyte_1rw1r_32x512_8.v"

for name in main burst; do
    python3 "$root/tb/unit/fit/fit_model.py" $name "$build/$name"
done

verilator --binary --timing --assert -j 4 -Wno-fatal --timescale 1ns/1ps \
    --x-assign unique --x-initial unique \
    --top-module dss_fit_tb -Mdir "$build/obj" -o dss_fit_tb \
    "$root/tb/unit/fit/dss_fit_tb.sv" \
    "$root/rtl/dss_blend.v" "$root/rtl/dss_column_fit.v" "$root/rtl/dss_fit_solver.v" \
    "$root/rtl/dss_fit_divider.v" "$root/rtl/dss_fit_multiplier.v" \
    "$root/rtl/dss_sram_32x512.v" "$build/sky130_sram_2kbyte_1rw1r_32x512_8.v" "$root/rtl/dss_clock_gate.v" \
    "$root/tb/models/sky130_fd_sc_hd__sdlclkp_1.v" \
    > "$build/verilator.log" 2>&1 || { cat "$build/verilator.log"; exit 1; }

for name in main burst; do
    "$build/obj/dss_fit_tb" +case="$build/$name" +verilator+rand+reset+2 +verilator+seed+7
done
