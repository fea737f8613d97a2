#!/usr/bin/env bash
# Steps of the continuous-integration run; prints 'N passed, N failed' last.
set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/ci
rm -f build/ci/*.result

# A step's verdict goes to its own result file, so that steps can run side by side.
step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "FAIL $name (did not finish)" > "build/ci/$name.result"
  if "$@" > "build/ci/$name.log" 2>&1; then
    echo "PASS $name ($((SECONDS - start)) s)" > "build/ci/$name.result"
  else
    echo "FAIL $name ($((SECONDS - start)) s)" > "build/ci/$name.result"
  fi
  echo "=== $name: $*"
  cat "build/ci/$name.result"
  tail -n 5 "build/ci/$name.log"
}

# Steps run in groups side by side; within a group they run in order, since they share a
# folder or need the step before. Only the second set of groups waits for the bank's placement.

# function: lock, design.json, bench runs, line and branch coverage, and mutants at both levels
step bank_function signoff run signoff/htm_bank.toml --only lock,design,bench,coverage,mutants --out build/ci/bank_function &
step home_function signoff run signoff/htm_home.toml --only lock,design,bench,coverage,mutants --out build/ci/home_function &

# the top's constraints on its synthesized netlist
{
  step home_synth make synth-home
  step home_early signoff run signoff/htm_home.toml --early build/htm_home/1_synth.v --out build/ci/home_early
} &

# four-state run of the RTL, and its fault case
{
  step fourstate make sim-fourstate SIM_DIR=build/ci/sim_fourstate
  step fourstate_catches_fault make sim-fourstate-fault SIM_DIR=build/ci/sim_fourstate
} &

# the main partition through global placement
step bank_place make place-bank

# constraints and taps before routing
step bank_early signoff run signoff/htm_bank.toml --early build/htm_bank/3_place.odb --out build/ci/bank_early &

# floorplan and scan targets on the placed bank, and the check seen to fail on a bad floorplan
{
  step bank_floorplan_check make check-floorplan-bank
  step floorplan_check_catches_fault make check-floorplan-fault
} &

# own checks on the placed bank, and the fault case of each
{
  step scan_shift_bank make sim-scan-bank SIM_DIR=build/ci/sim SCAN_BANK_DB=build/htm_bank/3_place.odb
  step scan_shift_catches_fault make sim-scan-fault SIM_DIR=build/ci/sim SCAN_BANK_DB=build/htm_bank/3_place.odb
} &
{
  step gating_bank make check-gating CHECK_WORK=build/ci/checks BANK_DB=build/htm_bank/3_place.odb HOME_DB=
  step gating_catches_fault make check-gating-fault CHECK_WORK=build/ci/checks BANK_DB=build/htm_bank/3_place.odb
  step vt_bank make check-vt CHECK_WORK=build/ci/checks BANK_DB=build/htm_bank/3_place.odb HOME_DB=
  step vt_catches_fault make check-vt-fault CHECK_WORK=build/ci/checks BANK_DB=build/htm_bank/3_place.odb
  step scan_in_bank make check-scan-in CHECK_WORK=build/ci/checks BANK_DB=build/htm_bank/3_place.odb HOME_DB=
  step scan_in_catches_fault make check-scan-in-fault CHECK_WORK=build/ci/checks BANK_DB=build/htm_bank/3_place.odb
  step ir_scaled_catches_fault make check-ir-scaled-fault CHECK_WORK=build/ci/checks
} &

wait
passed=$(cat build/ci/*.result | grep -c '^PASS')
failed=$(cat build/ci/*.result | grep -c '^FAIL')
echo "$passed passed, $failed failed"
test "$failed" -eq 0
