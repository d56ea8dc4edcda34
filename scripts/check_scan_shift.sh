#!/usr/bin/env bash
# usage: scripts/check_scan_shift.sh [placed odb or netlist] [scan chain report] [work folder]
set -euo pipefail

design=${1:-build/ci/6_place.odb}
report=${2:-$(dirname "$design")/reports/scan_chains.txt}
work=${3:-build/own/scan_shift}
chains=8
liberty=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

fail() {
  echo "FAIL check-scan-shift: $*"
  exit 1
}

for file in "$design" "$report" "$liberty" tests/own/scan_shift_tb.v tests/own/scan_clock_gates.v tests/own/scan_netlist.tcl \
    "$srams/RM_IHPSG13_1P_256x64_c2_bm_bist.v" "$srams/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
    "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v"; do
  [[ -s $file ]] || fail "missing or empty $file"
done
for tool in openroad yosys iverilog vvp; do
  command -v $tool > /dev/null || fail "$tool not found"
done
mkdir -p "$work"

# chain lengths
declare -A length
while read -r line; do
  [[ -z ${line// } ]] && continue
  if [[ $line =~ ^chain\ ([0-9]+)\ (clk_jd|clk_ctl)\ ([0-9]+)\ [^\ ]+\ [^\ ]+$ ]]; then
    index=${BASH_REMATCH[1]}
    [[ -z ${length[$index]:-} ]] || fail "chain $index listed twice in $report"
    length[$index]=${BASH_REMATCH[3]}
  else
    fail "unparsed line in $report: $line"
  fi
done < "$report"
plusargs=()
for ((index = 0; index < chains; index++)); do
  [[ -n ${length[$index]:-} ]] || fail "chain $index missing from $report"
  plusargs+=("+length$index=${length[$index]}")
done
[[ ${#length[@]} -eq $chains ]] || fail "${#length[@]} chains in $report, $chains expected"

# netlist
if [[ $design == *.odb ]]; then
  netlist=$work/netlist.v
  rm -f "$netlist"
  SCAN_ODB=$design SCAN_NETLIST=$netlist openroad -no_init -no_splash -threads 1 -exit tests/own/scan_netlist.tcl \
    > "$work/netlist.log" 2>&1 || { tail -20 "$work/netlist.log"; fail "write_verilog failed"; }
  [[ -s $netlist ]] || fail "openroad wrote no netlist from $design"
else
  netlist=$design
fi
grep -q '^module camrose_jd\b' "$netlist" || fail "$netlist has no module camrose_jd"

# cell models
# The kit's UDP flops update Q in the same step as the clock, so a flop behind a clock gate captures
# its neighbour's new value. Models from the liberty use nonblocking flops and have no such race.
yosys -q -p "read_liberty -ignore_miss_func $liberty; write_verilog -noattr $work/cells.v" > "$work/cells.log" 2>&1 \
  || { tail -20 "$work/cells.log"; fail "yosys could not write cell models"; }

# compile
sources=(
  "$srams/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
  "$srams/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
  "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$work/cells.v"
  tests/own/scan_clock_gates.v
  "$netlist"
  tests/own/scan_shift_tb.v
)
iverilog -g2012 -DFUNCTIONAL -s scan_shift_tb -o "$work/scan_shift.vvp" "${sources[@]}" > "$work/compile.log" 2>&1 \
  || { head -20 "$work/compile.log"; fail "iverilog failed, see $work/compile.log"; }

# shift
echo "check-scan-shift: $netlist, lengths from $report"
status=0
timeout 1200 vvp -n "$work/scan_shift.vvp" "${plusargs[@]}" > "$work/run.log" 2>&1 || status=$?
grep -v '\$finish called' "$work/run.log" || true
[[ $status -eq 0 ]] || fail "vvp exited with $status"
last=$(grep -E '^SCAN SHIFT (PASS|FAIL)' "$work/run.log" | tail -1)
case $last in
  "SCAN SHIFT PASS"*) echo "PASS check-scan-shift" ;;
  "SCAN SHIFT FAIL"*) fail "${last#SCAN SHIFT FAIL: }" ;;
  *) fail "the bench gave no verdict, see $work/run.log" ;;
esac
