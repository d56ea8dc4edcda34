#!/bin/bash
# usage: scripts/enable_duty.sh BUILD [RUN_ARGS] [ACTIVITY_LOG]
# builds the testbench with scripts/enable_duty.sv bound in, runs the workload and writes BUILD/duty.txt
set -euo pipefail

build=${1:?usage: scripts/enable_duty.sh BUILD [RUN_ARGS]}
run_args=${2:-+test=workload +seed=1}
activity_log=${3:-}
here=$(cd "$(dirname "$0")/.." && pwd)
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

cd "$here"
rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
for file in $rtl tb/camrose_jd_tb.sv tb/clock_gate_cell.v scripts/enable_duty.sv \
            $sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v $sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
            $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v; do
  [ -r "$file" ] || { echo "enable_duty: cannot read $file" >&2; exit 1; }
done
mkdir -p "$build"

# the same build as make bench, with the probes bound in
verilator --binary --timing -j 2 --top-module camrose_jd_tb --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  +define+FUNCTIONAL -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" --Mdir "$build/obj" -o Vcamrose_jd_tb \
  $sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v $sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
  $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v tb/clock_gate_cell.v $rtl tb/camrose_jd_tb.sv \
  scripts/enable_duty.sv > "$build/build.log" 2>&1 || { tail -40 "$build/build.log" >&2; exit 1; }

# one run
# shellcheck disable=SC2086
"$build/obj/Vcamrose_jd_tb" $run_args +period_ns=7.299 > "$build/run.log" 2>&1 || true
last=$(grep -v '^- ' "$build/run.log" | grep -v '^\s*$' | grep -v '^DUTY ' | tail -1)
if [ "$last" != "BENCH PASS" ] || grep -q 'BENCH FAIL' "$build/run.log"; then
  echo "enable_duty: the run did not pass, see $build/run.log" >&2
  exit 1
fi
grep '^DUTY ' "$build/run.log" > "$build/duty.txt"
memories=$(grep -c '^DUTY memory' "$build/duty.txt" || true)
gates=$(grep -c '^DUTY gate' "$build/duty.txt" || true)
if [ "$memories" -ne 12 ] || [ "$gates" -eq 0 ]; then
  echo "enable_duty: $memories memory and $gates gate probes reported, 12 memories expected" >&2
  exit 1
fi
grep -E '^(FIGURE|simulated|worst slot)' "$build/run.log"

# the sign-off activity run must have simulated the same transactions, cycle stamps included
if [ -n "$activity_log" ]; then
  [ -r "$activity_log" ] || { echo "enable_duty: cannot read $activity_log" >&2; exit 1; }
  if ! diff <(grep -v -e '^DUTY ' -e '^- ' -e '^SIGNOFF' -e '^$' "$build/run.log") \
            <(grep -v -e '^- ' -e '^SIGNOFF' -e '^$' "$activity_log") > "$build/activity.diff"; then
    echo "enable_duty: the run differs from $activity_log, see $build/activity.diff" >&2
    exit 1
  fi
  echo "enable_duty: $(grep -c '^TRACE' "$build/run.log") trace lines as in $activity_log"
fi
echo "enable_duty: $memories memories, $gates clock gates in $build/duty.txt"
