#!/bin/bash
# scan shift in icarus through every chain of the placed netlist
set -u
# a netlist, if given, is simulated in place of the one written from the database; the chain
# lengths are always traced in the database
netlist=${1:-}
placed=${SCAN_ODB:-build/flow/4_2_detail_place.odb}
setup=${SETUP_DIR:-build/setup}
work=build/scan
bench=tb/scan/dss_scan_shift_tb.v
started=$SECONDS

fail() {
    echo "scan: $1"
    echo "SCAN FAIL"
    exit 1
}

for tool in openroad iverilog vvp awk timeout; do
    command -v $tool > /dev/null || fail "$tool not found"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
[ -f "$cells/sky130_fd_sc_hd.v" ] || fail "no cell models under $cells"
[ -d "$setup/sram" ] || fail "no flow set-up in $setup (make setup)"
[ -f "$placed" ] || fail "no placed database $placed"
if [ -n "$netlist" ]; then
    [ -f "$netlist" ] || fail "no netlist $netlist"
fi

# the flow's database is only read, from a copy
mkdir -p "$work"
cp "$placed" "$work/4_2_detail_place.odb" || fail "cannot copy $placed"
rm -f "$work/dunkeld_sse.v" "$work/chains.txt" "$work/chain_order.txt" "$work/macros.vh"

# netlist, chip select list and chains traced from each scan_in port
SCAN_WORK=$work FLOW_BUILD=$work SETUP_DIR=$setup SDC=constraints/dunkeld_sse.sdc \
    timeout 300 openroad -exit -no_init -threads 4 scripts/scan_chains.tcl > "$work/chains.log" 2>&1
status=$?
grep -E "^scan (chain|flops)" "$work/chains.log"
[ $status -eq 0 ] || fail "chain trace failed, see $work/chains.log"
grep -qx "scan chains: traced" "$work/chains.log" || fail "chain trace did not finish"
[ "$(wc -l < "$work/chains.txt")" -eq 8 ] || fail "expected 8 chains in $work/chains.txt"
sim=$work/sim/given
if [ -z "$netlist" ]; then
    netlist=$work/dunkeld_sse.v
    sim=$work/sim/placed
fi

# each chain is compared over at least the longest chain plus 64 bits
longest=$(awk 'BEGIN { m = 0 } $2 > m { m = $2 } END { print m }' "$work/chains.txt")
cycles=$((2 * longest + 64))
[ $cycles -le 8192 ] || fail "longest chain $longest is too long for the bench"
plusargs="+cycles=$cycles $(awk '{ printf "+length%d=%d +inverted%d=%d ", $1, $2, $1, $3 }' "$work/chains.txt")"

# kit sram models, quiet, with the memory declared ahead of its first use for icarus
rm -rf "$sim"
mkdir -p "$sim/models"
for model in $PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_*_8.v; do
    awk '
        /^reg \[DATA_WIDTH-1:0\] +mem \[0:RAM_DEPTH-1\];/ { next }
        { sub(/parameter VERBOSE = 1/, "parameter VERBOSE = 0"); print }
        /output \[DATA_WIDTH-1:0\] dout1;/ { print "  reg [DATA_WIDTH-1:0] mem [0:RAM_DEPTH-1];" }
    ' "$model" > "$sim/models/$(basename "$model")"
    grep -q "parameter VERBOSE = 0" "$sim/models/$(basename "$model")" || fail "cannot quieten $model"
done

# kit cell models with a unit clock-to-q; combinational cells and the clock gates have none,
# so every flop of a domain takes its edge at one time
echo "scan: simulating $netlist, $cycles shift cycles"
iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY=#1 -I "$work" -s dss_scan_shift_tb -o "$sim/scan.vvp" \
    "$bench" "$sim"/models/*.v "$netlist" "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" \
    > "$sim/build.log" 2>&1 || { tail -20 "$sim/build.log"; fail "compile failed, see $sim/build.log"; }

timeout 600 vvp -n "$sim/scan.vvp" $plusargs > "$sim/run.log" 2>&1
status=$?
grep -E "^(chain |sram |scan: )" "$sim/run.log"
echo "scan: took $((SECONDS - started)) s, log in $sim/run.log"
[ $status -eq 0 ] || fail "vvp exited with $status"
grep -qx "SCAN FAIL" "$sim/run.log" && fail "a chain did not shift"
grep -qx "SCAN PASS" "$sim/run.log" || fail "no SCAN PASS line"
echo "SCAN PASS"
