#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# ci_steps.sh : landing checks, run by make ci
# ---------------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/.."
jobs=${CI_JOBS:-8}

# ---------------------------------------------------------------------------
# Steps
# ---------------------------------------------------------------------------
# A step whose input was not built is counted as failed without running.
passed=0
failed=0
step() {
    local name=$1 needs=$2
    shift 2
    echo "=== $name"
    if [ -n "$needs" ] && [ ! -e "$needs" ]; then
        failed=$((failed + 1))
        echo "=== $name: FAILED, $needs was not built"
        return
    fi
    local start=$SECONDS
    if "$@"; then
        passed=$((passed + 1))
        echo "=== $name: passed in $((SECONDS - start)) s"
    else
        failed=$((failed + 1))
        echo "=== $name: FAILED after $((SECONDS - start)) s"
    fi
}

placed=build/ardara_mc/place/place.odb
step "reference model tests"          ""      python3 -m pytest -q -p no:cacheprovider model/test_model.py
step "sign-off lock, design, bench, mutants and coverage" "" signoff run signoff/ardara_mc.toml --only lock,design,bench,mutants,coverage -j "$jobs"
step "flow through placement"          ""      make ci-flow
step "early sign-off on the placement" $placed signoff run signoff/ardara_mc.toml --early $placed
step "floorplan and scan targets"      $placed make check-floorplan
step "floorplan check on a fault"      $placed make check-floorplan-fault

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
