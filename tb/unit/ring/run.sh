#!/bin/sh
# run from the repository root
set -e
out=build/ring/obj
verilator --binary --timing -j 4 --timescale 1ns/1ps --top-module dss_ring_slice_tb -Mdir "$out" -o ring_tb \
    tb/unit/ring/lint.vlt tb/models/sky130_fd_sc_hd__sdlclkp_1.v \
    rtl/dss_sync.v rtl/dss_reset_sync.v rtl/dss_clock_gate.v \
    rtl/dss_ring_packet.v rtl/dss_ring_send.v rtl/dss_ring_receive.v rtl/dss_ring_slice.v \
    tb/unit/ring/dss_ring_slice_tb.sv
"$out/ring_tb" "$@"
