#!/usr/bin/env bash
# usage: scripts/check_reset_x.sh [netlist] [work folder]
set -euo pipefail

netlist=${1:-build/ci/1_synth.v}
work=${2:-build/own/reset_x}
bench=tests/own/reset_x_tb.v
cells=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

fail() {
  echo "FAIL check-reset-x: $*"
  exit 1
}

# inputs
# The RTL uses SystemVerilog assertions that Icarus cannot parse, so the check reads a netlist.
sources=(
  "$srams/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
  "$srams/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
  "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$cells/sg13g2_udp.v"
  "$cells/sg13g2_stdcell.v"
  "$netlist"
  "$bench"
)
for file in "${sources[@]}"; do
  [[ -s $file ]] || fail "missing or empty $file"
done
command -v iverilog > /dev/null || fail "iverilog not found"
command -v vvp > /dev/null || fail "vvp not found"
grep -q '^module camrose_jd\b' "$netlist" || fail "$netlist has no module camrose_jd"
mkdir -p "$work"

# compile
# The kit's specify blocks draw one "sorry" line for each edge path with ifnone, which Icarus ignores.
iverilog -g2012 -DFUNCTIONAL -s reset_x_tb -o "$work/reset_x.vvp" "${sources[@]}" > "$work/compile.log" 2>&1 \
  || { grep -v 'ifnone with an edge-sensitive path' "$work/compile.log" | head -20; fail "iverilog failed, see $work/compile.log"; }

# simulate
echo "check-reset-x: $netlist"
status=0
timeout 600 vvp -n "$work/reset_x.vvp" > "$work/run.log" 2>&1 || status=$?
grep -v '^VCD\|\$finish called' "$work/run.log" || true
[[ $status -eq 0 ]] || fail "vvp exited with $status"
last=$(grep -E '^RESET X (PASS|FAIL)' "$work/run.log" | tail -1)
case $last in
  "RESET X PASS") echo "PASS check-reset-x" ;;
  "RESET X FAIL"*) fail "${last#RESET X FAIL: } after reset in $netlist" ;;
  *) fail "the bench gave no verdict, see $work/run.log" ;;
esac
