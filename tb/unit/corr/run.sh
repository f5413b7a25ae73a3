#!/bin/sh
# Build and run the correlation unit bench: tb/unit/corr/run.sh LANES MODE [SEED]
set -e
cd "$(dirname "$0")/../../.."

lanes=${1:-9}
mode=${2:-0}
seed=${3:-1}
out=build/corr
models=$out/models
mkdir -p "$models"

python3 tb/unit/corr/corr_case.py "$out/case" --seed "$seed"

# macro models without the per-access printout
for macro in sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8; do
    sed 's/parameter VERBOSE = 1 ;/parameter VERBOSE = 0 ;/' \
        "$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/$macro.v" > "$models/$macro.v"
done

build=$out/obj_lanes${lanes}_mode${mode}
verilator --binary --timing --assert -j 4 --timescale 1ns/1ps \
    --x-assign unique --x-initial unique \
    -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
    -GLANES="$lanes" -GMODE="$mode" -GSEED="$seed" \
    --top-module dss_corr_tb -Mdir "$build" \
    tb/unit/corr/dss_corr_tb.v \
    rtl/dss_band_capture.v rtl/dss_corr_seq.v rtl/dss_corr_fetch.v rtl/dss_corr_reference.v \
    rtl/dss_corr_row.v rtl/dss_corr_array.v rtl/dss_corr_lane.v \
    rtl/dss_sram_32x512.v rtl/dss_sram_32x256.v rtl/dss_clock_gate.v \
    tb/models/sky130_fd_sc_hd__sdlclkp_1.v \
    "$models/sky130_sram_2kbyte_1rw1r_32x512_8.v" "$models/sky130_sram_1kbyte_1rw1r_32x256_8.v" \
    > "$build.log" 2>&1 || { cat "$build.log"; exit 1; }

# registers start at random values, as in gate simulation
"$build/Vdss_corr_tb" +case="$out/case" +verilator+seed+"$seed" +verilator+rand+reset+2 | tee "$build/sim.log"
grep -q "^PASS" "$build/sim.log"
