#!/bin/bash
# runs each CI step, counts the results and fails if any step failed
set -u
passed=0
failed=0
failures=""

step() {
    local name=$1
    shift
    echo "=== ci step: $name"
    local started=$SECONDS
    if "$@"; then
        passed=$((passed + 1))
        echo "=== ci step $name passed in $((SECONDS - started)) s"
    else
        failed=$((failed + 1))
        failures="$failures $name"
        echo "=== ci step $name FAILED in $((SECONDS - started)) s"
    fi
}

# the sign-off verdict line decides; OPEN and PARTIAL exit 0 with every miss listed
signoff_step() {
    local out=$1
    shift
    signoff run signoff/dunkeld_sse.toml -j 8 "$@" --out "$out" > "$out.log" 2>&1
    local status=$?
    tail -25 "$out.log"
    return $status
}

mkdir -p build/signoff
step model python3 model/check_model.py
step function signoff_step build/signoff/ci-function --only lock,design,bench,coverage,mutants
step flow make ci-flow
step early signoff_step build/signoff/ci-early --early build/flow/4_1_global_place.odb

[ -n "$failures" ] && echo "failed steps:$failures"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
