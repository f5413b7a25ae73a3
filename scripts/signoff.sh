#!/bin/bash
# the whole flow to gds, the sign-off command on its result, then the project's own checks;
# every step runs even after a failure, and the summary lists each with its time
set -u
threads=${THREADS:-8}
out=build/signoff/dunkeld_sse
record=build/signoff/make_signoff.txt
passed=0
failed=0
failures=""
started=$SECONDS
mkdir -p build/signoff
: > "$record"

step() {
    local name=$1
    shift
    echo "=== signoff step: $name"
    local step_started=$SECONDS
    local verdict=passed
    if "$@"; then
        passed=$((passed + 1))
    else
        verdict=FAILED
        failed=$((failed + 1))
        failures="$failures $name"
    fi
    echo "=== signoff step $name $verdict in $((SECONDS - step_started)) s"
    echo "$name $verdict $((SECONDS - step_started)) s" >> "$record"
}

# the verdict line decides: OPEN leaves every miss on the pending list, FAIL does not
# SIGNOFF_RECORD=1 writes the run's figures to runs/signoff.csv
full_signoff() {
    local record_flag=""
    [ "${SIGNOFF_RECORD:-0}" = 1 ] && record_flag=--record
    signoff run signoff/dunkeld_sse.toml -j "$threads" --out "$out" $record_flag > "$out.log" 2>&1
    local status=$?
    grep -E "^(PASS|FAIL|N/A|SKIP|OPEN|PEND)|^SIGNOFF|^figures" "$out.log"
    return $status
}

step flow make route THREADS="$threads"
step signoff full_signoff
step floorplan sh -c "openroad -exit -no_init -threads $threads scripts/check_floorplan.tcl > build/flow/check_floorplan.log 2>&1; status=\$?; grep -E '^(PASS|FAIL|NOTE)' build/flow/check_floorplan.log; exit \$status"
step clocks env CLOCK_ODB=build/flow/route/final.odb CLOCK_EXTRACT_STAGE=8_fill openroad -exit -no_init -threads "$threads" scripts/clock_report.tcl
step fourstate bash scripts/fourstate.sh
step scan env SCAN_ODB=build/flow/route/final.odb bash scripts/scan_shift.sh
step correlation make correlation THREADS="$threads"
step views make views check-views THREADS="$threads"

echo "make signoff: $((SECONDS - started)) s, $passed passed, $failed failed" | tee -a "$record"
[ -n "$failures" ] && echo "failed steps:$failures"
[ "$failed" -eq 0 ]
