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

step "sign-off: lock, design, bench" \
    signoff run signoff/symi_de.toml --only lock,design,bench --out build/ci/function -j "$threads"
step "flow: synthesis through global placement" \
    make place THREADS="$threads"
step "sign-off: early checks on the placed database" \
    signoff run signoff/symi_de.toml --early build/flow/place.odb --out build/ci/early -j "$threads"
step "floorplan and scan targets" \
    make check-floorplan THREADS="$threads"
step_fails "floorplan check on a pin off its edge" \
    make check-floorplan THREADS="$threads" CHECK_SETTINGS=tests/cases/check_floorplan/wrong_edge_settings.tcl

for name in "${failures[@]}"; do
    echo "ci: failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
