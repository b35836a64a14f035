#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# ci_steps.sh : landing checks, run by make ci
# ---------------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/.."
jobs=${CI_JOBS:-8}

source scripts/steps.sh

placed=build/ardara_mc/place/place.odb
step "reference model tests"          ""      python3 -m pytest -q -p no:cacheprovider model/test_model.py
step "sign-off lock, design, bench, mutants and coverage" "" signoff run signoff/ardara_mc.toml --only lock,design,bench,mutants,coverage -j "$jobs"
step "testbench runs beyond sign-off"  ""      make bench-extra
step "unit testbenches"                ""      make unit
step "unit testbenches on a fault"     ""      make unit-fault
step "antenna check on a fault"        ""      make check-antenna-fault
step "flow through placement"          ""      make ci-flow
step "early sign-off on the placement" $placed signoff run signoff/ardara_mc.toml --early $placed
step "floorplan and scan targets"      $placed make check-floorplan
step "floorplan check on a fault"      $placed make check-floorplan-fault

summary
