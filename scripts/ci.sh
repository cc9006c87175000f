#!/usr/bin/env bash
# Symi-DE continuous integration steps
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

# Run one step and count it
step() {
    local name=$1
    shift
    echo "ci: $name"
    local start=$SECONDS
    if "$@"; then
        passed=$((passed + 1))
        echo "ci: $name passed ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "ci: $name FAILED ($((SECONDS - start)) s)"
    fi
}

# Run one step that must fail, as a bad input for a project check
step_fails() {
    local name=$1
    shift
    echo "ci: $name (must fail)"
    if "$@"; then
        failed=$((failed + 1))
        failures+=("$name")
        echo "ci: $name FAILED (the check passed a bad input)"
    else
        passed=$((passed + 1))
        echo "ci: $name passed (the check refused the bad input)"
    fi
}

threads=${THREADS:-8}
function_jobs=${FUNCTION_JOBS:-6}
function_checks=lock,design,bench,coverage,mutants
mkdir -p build/ci

# Start the function checks beside the flow, since they share no files
echo "ci: sign-off: $function_checks (beside the flow)"
function_start=$SECONDS
signoff run signoff/symi_de.toml --only "$function_checks" --out build/ci/function -j "$function_jobs" \
    > build/ci/function.log 2>&1 &
function_pid=$!

# Place without the timing-driven passes, and stitch the chains so that the
# floorplan check judges them
step "flow: synthesis through global placement and scan stitching" \
    make stitch THREADS="$threads" TIMING_DRIVEN=0
step "sign-off: early checks on the placed database" \
    signoff run signoff/symi_de.toml --early build/flow/stitch.odb --out build/ci/early -j "$threads"
step "floorplan and scan targets" \
    make check-floorplan THREADS="$threads" CHECK_DB=build/flow/stitch.odb
step_fails "floorplan check on a pin off its edge" \
    make check-floorplan THREADS="$threads" CHECK_DB=build/flow/stitch.odb \
    CHECK_SETTINGS=tests/cases/check_floorplan/wrong_edge_settings.tcl

step "starting utilization" \
    make check-utilization THREADS="$threads"
step "four-state reset" \
    make check-reset-x
step "own checks refuse their bad inputs" \
    make case-utilization case-reset-x THREADS="$threads"
step "detour stage's net list on its cases" \
    tests/cases/detour/run.sh good
step_fails "detour stage's net list on an unreadable SPEF" \
    tests/cases/detour/run.sh bad
step "stop runs at 512 queues" \
    make bench-512 BENCH_512_OUT=build/ci/bench512

# Collect the function checks
if wait "$function_pid"; then
    passed=$((passed + 1))
    echo "ci: sign-off: $function_checks passed ($((SECONDS - function_start)) s)"
else
    failed=$((failed + 1))
    failures+=("sign-off: $function_checks")
    echo "ci: sign-off: $function_checks FAILED ($((SECONDS - function_start)) s)"
fi
tail -n 40 build/ci/function.log

for name in "${failures[@]}"; do
    echo "ci: failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
