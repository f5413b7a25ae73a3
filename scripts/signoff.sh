#!/bin/bash
# the whole flow to gds, the sign-off command on its result, then the project's own checks;
# every step runs even after a failure, and the summary lists each with its time
set -u
step_time=""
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
    # a step that ran in the background gives its own time in step_time
    local took=${step_time:-$((SECONDS - step_started))}
    step_time=""
    echo "=== signoff step $name $verdict in $took s"
    echo "$name $verdict $took s" >> "$record"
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

# the sign-off run and the own checks that do not read its results run side by side: sign-off
# spends much of its time in single-threaded checks. The flow correlation reads the sign-off
# run's timing, so it runs after it
signoff_status=build/signoff/signoff_step.status
signoff_output=build/signoff/signoff_step.out
background_signoff() {
    local began=$SECONDS
    full_signoff > "$signoff_output" 2>&1
    echo "$? $((SECONDS - began))" > "$signoff_status"
}
# the step's verdict and time from the background run; a run that wrote no status failed
collected_signoff() {
    cat "$signoff_output"
    [ -s "$signoff_status" ] || { echo "the sign-off run left no status"; return 1; }
    read -r status step_time < "$signoff_status"
    return "$status"
}

step flow make route THREADS="$threads"
rm -f "$signoff_status" "$signoff_output"
background_signoff &
signoff_pid=$!
step floorplan sh -c "openroad -exit -no_init -threads $threads scripts/check_floorplan.tcl > build/flow/check_floorplan.log 2>&1; status=\$?; grep -E '^(PASS|FAIL|NOTE)' build/flow/check_floorplan.log; exit \$status"
step clocks env CLOCK_ODB=build/flow/route/final.odb CLOCK_EXTRACT_STAGE=8_fill openroad -exit -no_init -threads "$threads" scripts/clock_report.tcl
step fourstate bash scripts/fourstate.sh
step scan env SCAN_ODB=build/flow/route/final.odb bash scripts/scan_shift.sh
step views make views check-views THREADS="$threads"
wait "$signoff_pid"
step signoff collected_signoff
step correlation make correlation THREADS="$threads"

echo "make signoff: $((SECONDS - started)) s, $passed passed, $failed failed" | tee -a "$record"
[ -n "$failures" ] && echo "failed steps:$failures"
[ "$failed" -eq 0 ]
