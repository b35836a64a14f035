#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# signoff_steps.sh : full sign-off from a clean checkout, run by make signoff
# ---------------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/.."
source scripts/steps.sh
jobs=${SIGNOFF_JOBS:-8}

# ---------------------------------------------------------------------------
# Layout and views
# ---------------------------------------------------------------------------
# The sign-off configuration reads this folder, so every make below builds
# into it too.
export BUILD_DIR=build/ardara_mc
final=$BUILD_DIR/final/final.odb
gds=$BUILD_DIR/final/final.gds
step "flow to GDS"                 ""      make gds
step "hand-off views"              $final  make handoff
step "hand-off views read back"    $final  make handoff-check
step "view check on a fault"       $final  make handoff-fault

# ---------------------------------------------------------------------------
# Sign-off command
# ---------------------------------------------------------------------------
# It runs beside the own checks below, which read the same files and write
# none that it reads. Exit 0 means PASS or OPEN; the verdict line says which.
# SIGNOFF_RECORD=1 writes the run's figures to runs/signoff.csv, for a build
# whose changes move them.
signoff_log=build/signoff_run.log
if [ -e "$gds" ]; then
    signoff run signoff/ardara_mc.toml -j "$jobs" ${SIGNOFF_RECORD:+--record} > "$signoff_log" 2>&1 &
    signoff_pid=$!
fi
wait_signoff() {
    wait "$signoff_pid"
    local status=$?
    tail -5 "$signoff_log"
    return $status
}

# ---------------------------------------------------------------------------
# Own checks, each with the fault case that must fail
# ---------------------------------------------------------------------------
# A fault case follows its check, which it may read.
step "scan shift"                  $final  make scan-shift
step "scan shift on a fault"       $final  make scan-shift-fault
step "clock insertion and skew"    $final  make clock-report
step "clock report on a fault"     $final  make clock-report-fault
step "idle and partial power"      $final  make power-report
step "power report on a fault"     $final  make power-report-fault
step "IR drop per rail"            $final  make ir-report
step "IR report on a fault"        $final  make ir-report-fault
step "IR drop picture"             $final  make ir-map
step "antenna ratios on the GDS"   $gds    make check-antenna
step "antenna check on a fault"    ""      make check-antenna-fault
step "four-state reset"            ""      make reset-x
step "four-state reset on a fault" ""      make reset-x-fault
step "asynchronous reset"          ""      make reset-async
step "asynchronous reset on a fault" ""    make reset-async-fault
step "testbench runs beyond sign-off" "" make bench-extra
step "unit testbenches"            ""      make unit
step "unit testbenches on a fault" ""      make unit-fault
step "hit latency"                 ""      make hit-latency
step "hit latency on a fault"      ""      make hit-latency-fault
step "floorplan and scan targets"  $final  make check-floorplan
step "floorplan check on a fault"  $final  make check-floorplan-fault
step "final utilization"           $final  make check-utilization
step "utilization check on a fault" $final make check-utilization-fault
step "clock gate per register"     $final  make clock-gates
step "clock gate check on a fault" $final  make clock-gates-fault
step "unit gate enables"           $final  make gate-enables
step "SRAM selects and gate enables when idle" "" make macro-idle
step "SRAM select check on a fault" ""     make macro-idle-fault
step "gate enable check on a fault" ""     make gate-idle-fault
step "gate phase check on a fault" ""     make gate-phase-fault
step "victim choice state"         ""      make victim-choice
step "victim choice on a fault"    ""      make victim-choice-fault
step "signoff run"                 $gds    wait_signoff

summary
