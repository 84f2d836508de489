#!/usr/bin/env bash
# Equivalence of a layout netlist against the RTL, with scan held off
# Usage: tools/equivalence.sh NETLIST PENDING
# A run that finds a difference fails. One that ends undecided fails unless PENDING lists it under
# 'equivalence', and a listed row with a proof fails too, so that it is removed.
# gatesyn writes the word-level reference and eqcheck proves the netlist against it. eqcheck refuses
# paths through links and inputs in its working folder, so it runs in the real build folder with its
# inputs one folder below. The scan outputs exist only in the netlist and come off both sides.
set -euo pipefail
cd "$(dirname "$0")/.."

netlist=${1:?netlist}
pending=${2:?pending list}
listed=0
grep -q '^equivalence[[:space:]]' "$pending" && listed=1
[[ -f $netlist ]] || { echo "equivalence: $netlist not found"; exit 1; }
mkdir -p build/equivalence
work=$(realpath build/equivalence)
rm -rf "$work/in" && mkdir -p "$work/in"

platform=$FLOW_HOME/platforms/ihp-sg13g2
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram
libs=("$platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
      "$sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib"
      "$platform/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib"
      "$platform/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib")
for lib in "${libs[@]}"; do [[ -f $lib ]] || { echo "equivalence: $lib not found"; exit 1; }; done

mapfile -t sources < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')

echo "equivalence: writing the reference from ${#sources[@]} RTL files"
gatesyn ref --top orthoclase_sed $(printf -- '--lib %s ' "${libs[@]}") --remove-port scan_out \
  -o "$work/in/ref.v" --findings "$work/in/findings.txt" "${sources[@]}" > "$work/ref.log" 2>&1 \
  || { tail -20 "$work/ref.log"; echo "equivalence: reference not written"; exit 1; }

echo "equivalence: taking the scan outputs off a copy of $netlist"
python3 - "$netlist" "$work/in/net.v" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
head, rest = text.split(");", 1)
head, count = re.subn(r",\s*scan_out\b", "", head, count=1)
rest, declared = re.subn(r"\n\s*output\s*\[15:0\]\s*scan_out;", "\n  wire [15:0] scan_out;", rest, count=1)
if count != 1 or declared != 1:
    sys.exit("equivalence: scan_out port not found in the netlist")
open(sys.argv[2], "w").write(head + ");" + rest)
PY

lib_list=$(printf "'%s', " "${libs[@]}")
cat > "$work/job.yaml" <<YAML
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: 'orthoclase_sed'
verilog_design2_top: 'orthoclase_sed'
liberty_files: [${lib_list%, }]
mode: replace
reset: {core_rst_n: 0, reg_rst_n: 0}
reset_cycles: 4
golden_x: free
coarse_cells: true
clock: ['core_clk', 'reg_clk', 'test_clk0', 'test_clk1', 'test_clk2', 'test_clk3']
constants: {scan_en: 0, test_mode: 0}
control_rule: off
cloned_gates: allow
budget_wall_s: 1200
report_json: 'report.json'
log_file: 'eqcheck.log'
YAML

echo "equivalence: proving, log in $work/eqcheck.log"
cd "$work"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
grep -i "verdict" run.log | tail -1
if [[ $status -ne 0 ]]; then
  # Only an undecided proof (exit 2) can stand as a listed miss; a difference never can.
  if [[ $status -eq 2 && $listed -eq 1 ]]; then
    echo "equivalence: undecided within the budget, listed as pending"
    exit 0
  fi
  echo "equivalence: FAILED (exit $status)"
  exit 1
fi
if [[ $listed -eq 1 ]]; then
  echo "equivalence: proven, but the pending list still names it"
  exit 1
fi
echo "equivalence: netlist equal to the RTL"
