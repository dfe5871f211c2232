#!/usr/bin/env bash
set -uo pipefail

usage="usage: compare_netlists.sh --golden FILE --candidate FILE --technology FILE --work DIR [--threads N]
       [--budget SECONDS]"
threads=4
budget=600
golden=""
candidate=""
technology=""
work=""

fail() {
  echo "compare_netlists: FAIL: $*" >&2
  exit 5
}

while [[ $# -gt 0 ]]; do
  case $1 in
    --golden) golden=$2; shift 2 ;;
    --candidate) candidate=$2; shift 2 ;;
    --technology) technology=$2; shift 2 ;;
    --work) work=$2; shift 2 ;;
    --threads) threads=$2; shift 2 ;;
    --budget) budget=$2; shift 2 ;;
    *) echo "$usage" >&2; fail "unknown argument $1" ;;
  esac
done
[[ -n $golden && -n $candidate && -n $technology && -n $work ]] || { echo "$usage" >&2; fail "missing arguments"; }
for file in "$golden" "$candidate" "$technology"; do
  [[ -f $file ]] || fail "no file $file"
done

# the checker refuses paths through links and inputs in its own folder
work=$(realpath -m "$work")
rm -rf "$work"
mkdir -p "$work/inputs" || fail "cannot make $work"
cp "$golden" "$work/inputs/golden.v" || fail "cannot copy $golden"
cp "$candidate" "$work/inputs/candidate.v" || fail "cannot copy $candidate"
technology=$(realpath "$technology")
cd "$work" || fail "cannot enter $work"

libraries=$(tclsh <<TCL
source {$technology}
puts [join [concat \$tech(libs,slow) [list \$tech(memory_lib)]] ", "]
TCL
)
[[ -n $libraries ]] || fail "no libraries in $technology"

# register by register, with scan held off and every differing register listed; with two clocks the checker
# needs its control rule off, so glitches and crossings are left to the sign-off
{
  echo "input_paths: [inputs/golden.v, inputs/candidate.v]"
  echo "verilog_design1_top: thames_fecd"
  echo "verilog_design2_top: thames_fecd"
  echo "liberty_files: [$libraries]"
  echo "registers: paired"
  echo "control_rule: off"
  echo "clock: [clk_core, clk_host]"
  echo "constants: {scan_en: 0, test_mode: 0}"
  echo "threads: $threads"
  echo "budget_wall_s: $budget"
  echo "max_reported_differences: 4096"
  echo "report_json: report.json"
  echo "log_file: eqcheck.log"
} > job.yaml

timeout $((budget + 300)) eqcheck --config job.yaml > eqcheck.out 2>&1
status=$?
verdict=$(grep -m1 -o 'Verdict: .*' eqcheck.out || true)
echo "compare_netlists: ${verdict:-no verdict} (exit $status, log $work/eqcheck.log)"
[[ $status -le 1 && -f report.json ]] || fail "the comparison gave no answer (exit $status)"
exit $status
