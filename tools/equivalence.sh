#!/usr/bin/env bash
set -uo pipefail

usage="usage: equivalence.sh --def FILE --technology FILE --stages DIR --work DIR [--engines N] [--threads N]
       [--budget SECONDS] [--damage] RTL_FILES..."
top=thames_fecd
engines=2
threads=4
budget=780
damage=0
layout=""
technology=""
stages=""
work=""

fail() {
  echo "equivalence: FAIL: $*" >&2
  exit 5
}

while [[ $# -gt 0 ]]; do
  case $1 in
    --def) layout=$2; shift 2 ;;
    --technology) technology=$2; shift 2 ;;
    --stages) stages=$2; shift 2 ;;
    --work) work=$2; shift 2 ;;
    --engines) engines=$2; shift 2 ;;
    --threads) threads=$2; shift 2 ;;
    --budget) budget=$2; shift 2 ;;
    --damage) damage=1; shift ;;
    --) shift; break ;;
    -*) echo "$usage" >&2; fail "unknown option $1" ;;
    *) break ;;
  esac
done

[[ -n $layout && -n $technology && -n $stages && -n $work && $# -gt 0 ]] || { echo "$usage" >&2; fail "missing arguments"; }
[[ -f $layout ]] || fail "no layout $layout"
[[ -f $technology ]] || fail "no technology file $technology"
[[ -f $stages/hints.lec ]] || fail "no synthesis stages in $stages (hints.lec missing)"

# each source once, in the order given
declare -A seen
sources=()
for file in "$@"; do
  [[ -f $file ]] || fail "no source $file"
  path=$(realpath "$file")
  [[ -n ${seen[$path]:-} ]] && continue
  seen[$path]=1
  sources+=("$path")
done

layout=$(realpath "$layout")
technology=$(realpath "$technology")
stages=$(realpath "$stages")

# the checker refuses paths through links and inputs in its own folder
work=$(realpath -m "$work")
inputs=$work/inputs
rm -rf "$inputs" "$work/job.yaml" "$work/report.json" "$work/eqcheck.log"
mkdir -p "$inputs" || fail "cannot make $inputs"
cd "$work" || fail "cannot enter $work"

libraries=()
while read -r library; do
  libraries+=("$library")
done < <(tclsh <<EOF
source {$technology}
foreach library [concat \$tech(libs,slow) [list \$tech(memory_lib)]] {
  puts \$library
}
EOF
)
[[ ${#libraries[@]} -gt 1 ]] || fail "no libraries in $technology"
for library in "${libraries[@]}"; do
  [[ -f $library ]] || fail "no library $library"
done

# routed netlist, without fill, decap and tap cells
cat > netlist.tcl <<EOF
source {$technology}
read_lef \$tech(tech_lef)
foreach lef \$tech(cell_lefs) {
  read_lef \$lef
}
read_lef \$tech(memory_lef)
read_def {$layout}
write_verilog -remove_cells {DECAP* FILLER* TAPCELL*} inputs/routed.v
EOF
laypnr -threads "$threads" -no_splash -exit netlist.tcl > netlist.log 2>&1 || fail "netlist not written from $layout (see $work/netlist.log)"
[[ -s inputs/routed.v ]] || fail "netlist not written from $layout (see $work/netlist.log)"

# a copy with one gate changed, which the check must find
candidate=inputs/routed.v
if [[ $damage -eq 1 ]]; then
  candidate=inputs/damaged.v
  python3 - <<'EOF' || fail "damaged copy not made"
import re
import sys

statements = open("inputs/routed.v").read().split(";")
drivers = [index for index, statement in enumerate(statements) if re.search(r"\.Y\(egr_valid\)", statement)]
if len(drivers) != 1:
    sys.exit(f"equivalence: {len(drivers)} cells drive egr_valid, expected one")
statement = statements[drivers[0]]
damaged, count = re.subn(r"^(\s*)BUFx(\d+)f?(_ASAP7_75t_\w+)", r"\1INVx\2\3", statement, count=1)
if count != 1:
    sys.exit(f"equivalence: egr_valid is not driven by a buffer: {statement.strip()[:80]}")
statements[drivers[0]] = damaged
open("inputs/damaged.v", "w").write(";".join(statements))
print(f"equivalence: damaged copy, {statement.split()[1]} is {damaged.split()[0]} instead of {statement.split()[0]}")
EOF
fi

# reference from the RTL
library_options=()
for library in "${libraries[@]}"; do
  library_options+=(--lib "$library")
done
gatesyn ref --top "$top" -G "ENGINES=$engines" "${library_options[@]}" --threads "$threads" \
  --findings inputs/ref.findings -o inputs/ref.v "${sources[@]}" > ref.log 2>&1 \
  || fail "reference not written (see $work/ref.log)"
[[ -f inputs/ref.v && -f inputs/ref.v.boxes ]] || fail "reference not written (see $work/ref.log)"
grep -q '^stop' inputs/ref.findings && fail "the reference stopped (see $work/inputs/ref.findings)"

# reads past an end and written x leave the RTL free there, so the netlist may take any value
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case|z) ' inputs/ref.findings; then
  golden_x=dont_care
fi

cp -r "$stages" inputs/stages || fail "cannot copy $stages"

# scan_out stays compared: the chains reach it through a gate on test_mode, so it holds 0 as in the RTL
{
  echo "input_paths:"
  echo "  - ['inputs/ref.v', 'inputs/ref.v.boxes']"
  echo "  - ['$candidate', 'inputs/ref.v.boxes']"
  echo "verilog_design1_top: $top"
  echo "verilog_design2_top: $top"
  printf "liberty_files: [%s]\n" "$(IFS=,; echo "${libraries[*]}" | sed 's/,/, /g')"
  echo "mode: replace"
  echo "golden_x: $golden_x"
  echo "coarse_cells: true"
  echo "clock: [clk_core, clk_host]"
  echo "control_rule: off"
  echo "constants: {scan_en: 0, test_mode: 0}"
  echo "hints: ['inputs/stages']"
  echo "threads: $threads"
  echo "budget_wall_s: $budget"
  echo "report_json: report.json"
  echo "log_file: eqcheck.log"
} > job.yaml

# the budget ends the search; the time-out only catches a checker that ignores it
started=$(date +%s)
timeout $((budget + 300)) eqcheck --config job.yaml > eqcheck.out 2>&1
status=$?
seconds=$(( $(date +%s) - started ))

verdict=$(grep -m1 -o 'Verdict: .*' eqcheck.out || true)
echo "equivalence: ${verdict:-no verdict} in $seconds s (exit $status, log $work/eqcheck.log)"
if [[ -f report.json ]]; then
  python3 - <<'EOF'
import json

report = json.load(open("report.json"))
for assumption in report.get("assumes", []):
    print(f"equivalence: assumed: {assumption}")
EOF
fi
if [[ $status -eq 0 ]]; then
  echo "equivalence: pass"
else
  echo "equivalence: FAIL"
fi
exit $status
