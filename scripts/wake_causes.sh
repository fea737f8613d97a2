#!/usr/bin/env bash
# Cycles in which each bank's root clock gate is open, by cause, over the window of one
# bench run: wake_causes.sh OUT_DIR [TEST] (TEST: partial, idle or workload; partial if left out)
set -euo pipefail

out=$1
test=${2:-partial}
threads=${WAKE_THREADS:-3}
mkdir -p "$out"

mapfile -t sources < <(python3 -c '
import json
design = json.load(open("designs/htm_home.json"))
print("\n".join(design["files"] + design["bench"]["files"]))')
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -j "$threads" --top-module wake_causes --Mdir "$out/obj" -o wake_causes \
  -Irtl/bank -Irtl/common -Irtl/home -Imodel \
  tests/models/*.sv "${sources[@]}" tests/wake_causes.sv > "$out/build.log" 2>&1 \
  || { tail -20 "$out/build.log"; echo "build failed"; exit 1; }

# first run over everything, for the window that the bench prints
"$out/obj/wake_causes" +test=$test +count_from_ns=0 +count_to_ns=1e12 > "$out/${test}_all.log" 2>&1 || true
grep -q '^BENCH PASS' "$out/${test}_all.log" || { tail -5 "$out/${test}_all.log"; echo "run $test did not pass"; exit 1; }
case $test in
  workload)
    from=$(awk '/^FIGURE workload_window_start_ns/ {print $3}' "$out/${test}_all.log")
    to=$(awk '/^FIGURE workload_window_end_ns/ {print $3}' "$out/${test}_all.log") ;;
  *)
    from=$(awk -v name=$test '$0 ~ "^" name " window starts at" {print $5 / 1000}' "$out/${test}_all.log")
    to=$(awk -v name=$test '$0 ~ "^" name " window ends at" {sub(",", "", $5); print $5 / 1000}' "$out/${test}_all.log") ;;
esac
[ -n "$from" ] && [ -n "$to" ] || { echo "run $test printed no window"; exit 1; }

"$out/obj/wake_causes" +test=$test +count_from_ns="$from" +count_to_ns="$to" > "$out/$test.log" 2>&1 || true
grep -q '^BENCH PASS' "$out/$test.log" || { tail -5 "$out/$test.log"; echo "run $test did not pass"; exit 1; }
echo "$test window $from ns to $to ns"
grep '^WAKE' "$out/$test.log"
