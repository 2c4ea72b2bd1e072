#!/usr/bin/env bash
# Landing test of Galena-RMP
set -uo pipefail
cd "$(dirname "$0")/.."

export TMPDIR=/tmp
threads=4
config=signoff/galena_rmp.toml
placed=build/flow/3_place.odb
logs=build/ci

# Sign-off checks on the sources: the bench, its coverage and its mutants
source_checks="lock,design,bench,coverage,mutants"

# signoff exits nonzero on FAIL and ERROR. Its last verdict line is read as
# well, so that a run which stops without a verdict fails too.
signoff_run() {
    local out=$1
    shift
    signoff run "$config" -j "$threads" --out "$out" "$@" 2>&1 | tee "$out.log"
    local status=${PIPESTATUS[0]}
    local verdict
    verdict=$(grep -E '^SIGNOFF [A-Z]+' "$out.log" | tail -n 1)
    echo "verdict: ${verdict:-none}"
    [[ $status -eq 0 && $verdict =~ ^SIGNOFF\ (PASS|OPEN|PARTIAL) ]]
}

# Each step runs in the background with its output and time in build/ci/NAME.log,
# and finish prints that log with the result.
declare -A pids
start_step() {
    local name=$1
    shift
    echo "=== $name started: $*"
    (
        start=$SECONDS
        "$@"
        status=$?
        echo "$name: $((SECONDS - start)) s, exit $status"
        exit "$status"
    ) > "$logs/$name.log" 2>&1 &
    pids[$name]=$!
}

passed=0
failed=0
finish() {
    local name=$1
    wait "${pids[$name]}"
    local status=$?
    echo "=== $name"
    cat "$logs/$name.log"
    if [[ $status -eq 0 ]]; then
        echo "=== $name passed"
        passed=$((passed + 1))
    else
        echo "=== $name FAILED (exit $status)"
        failed=$((failed + 1))
    fi
    return "$status"
}

mkdir -p "$logs"

# The source checks read only the RTL and the bench, so they run beside the flow.
start_step sources signoff_run "$logs/signoff_sources" --only "$source_checks"

# The Liberty models' fixed arc order, on its own small cases
start_step lib_order make test-lib-order
finish lib_order

# Once placed, the landing checks, the early sign-off and the floorplan check
# all read the same database and run side by side.
start_step place make place NUM_CORES="$threads"
if finish place; then
    start_step flow make ci-flow NUM_CORES="$threads"
    start_step early signoff_run "$logs/signoff_early" --early "$placed"
    start_step floorplan make check-floorplan
    finish flow
    finish early
    finish floorplan
fi
finish sources

echo "ci: $passed passed, $failed failed in $SECONDS s"
((failed == 0))
