#!/usr/bin/env bash
# Equivalence of a layout netlist against the RTL, with scan held off
# Usage: tools/equivalence.sh NETLIST PENDING [SYNTHESIS_DIR]
# EQUIVALENCE_DESIGN names the design description whose RTL files are read (default design.json).
# The RTL is proved against synth.v of SYNTHESIS_DIR (by default the folder of NETLIST) with the stages
# of that synthesis run, and synth.v against NETLIST with registers paired by name. An undecided end
# passes only while PENDING lists 'equivalence', and a listed proof fails so that the row is removed.
# eqcheck refuses paths through links and inputs in its working folder, so it runs in the real work
# folder with its inputs one folder below.
set -euo pipefail
cd "$(dirname "$0")/.."

netlist=${1:?netlist}
pending=${2:?pending list}
synthesis=${3:-$(dirname "$netlist")}
budget=${EQUIVALENCE_BUDGET:-1200}
threads=${EQUIVALENCE_THREADS:-4}
listed=0
grep -q '^equivalence[[:space:]]' "$pending" && listed=1
for input in "$netlist" "$synthesis/synth.v" "$synthesis/stages/hints.lec"; do
  [[ -f $input ]] || { echo "equivalence: $input not found"; exit 1; }
done
mkdir -p "${EQUIVALENCE_DIR:-build/equivalence}"
work=$(realpath "${EQUIVALENCE_DIR:-build/equivalence}")
rm -rf "$work/in" && mkdir -p "$work/in"

platform=$FLOW_HOME/platforms/ihp-sg13g2
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram
libs=("$platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
      "$sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib"
      "$platform/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib"
      "$platform/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib")
for lib in "${libs[@]}"; do [[ -f $lib ]] || { echo "equivalence: $lib not found"; exit 1; }; done

# The RTL's files come from the design description, design.json unless EQUIVALENCE_DESIGN names another
design=${EQUIVALENCE_DESIGN:-design.json}
[[ -f $design ]] || { echo "equivalence: $design not found"; exit 1; }
mapfile -t sources < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design")

echo "equivalence: writing the reference from ${#sources[@]} RTL files"
gatesyn ref --top orthoclase_sed $(printf -- '--lib %s ' "${libs[@]}") --remove-port scan_out \
  -o "$work/in/ref.v" --findings "$work/in/findings.txt" "${sources[@]}" > "$work/ref.log" 2>&1 \
  || { tail -20 "$work/ref.log"; echo "equivalence: reference not written"; exit 1; }

# Refuse an unknown that the RTL does not mean
# The first job lets an x of the reference take any value. That is sound for the x of reads past the
# end of an array (Index) and of arms that no select reaches (Const), but an undriven net, a z, a latch
# or a case pragma would then pass unchecked, so any such finding stops the run.
python3 - "$work/in/findings.txt" <<'PY'
import sys
refused = {"z", "undriven", "latch", "full_case", "parallel_case", "case_equality", "stop"}
bad = []
for line in open(sys.argv[1]):
    words = line.split()
    if not words:
        continue
    if words[0] in refused or (words[0] == "x" and words[1:2] not in (["Index"], ["Const"])):
        bad.append(line.rstrip())
if bad:
    print("\n".join(bad[:20]))
    sys.exit(f"equivalence: {len(bad)} findings of the reference would pass unchecked as don't-care")
PY

echo "equivalence: copying the synthesis stages from $synthesis/stages"
cp -rL "$synthesis/stages" "$work/in/stages"

echo "equivalence: taking the scan outputs off copies of $synthesis/synth.v and $netlist"
python3 - "$synthesis/synth.v" "$work/in/synth.v" "$netlist" "$work/in/net.v" <<'PY'
import re, sys
for source, copy in zip(sys.argv[1::2], sys.argv[2::2]):
    text = open(source).read()
    head, rest = text.split(");", 1)
    head, count = re.subn(r",\s*scan_out\b", "", head, count=1)
    rest, declared = re.subn(r"\n\s*output\s*\[15:0\]\s*scan_out;", "\n  wire [15:0] scan_out;", rest, count=1)
    if count != 1 or declared != 1:
        sys.exit(f"equivalence: scan_out port not found in {source}")
    open(copy, "w").write(head + ");" + rest)
PY

# Write the two jobs
# Both hold scan_en and test_mode at 0 and list every clock. The RTL job starts both designs from both
# resets. The layout job pairs registers by name from any common state, and allows the copies of the
# root clock gates that drive the SRAM clocks.
lib_list=$(printf "'%s', " "${libs[@]}")
common="verilog_design1_top: 'orthoclase_sed'
verilog_design2_top: 'orthoclase_sed'
liberty_files: [${lib_list%, }]
clock: ['core_clk', 'reg_clk', 'test_clk0', 'test_clk1', 'test_clk2', 'test_clk3']
constants: {scan_en: 0, test_mode: 0}
control_rule: off
cloned_gates: allow
threads: $threads"

cat > "$work/rtl.yaml" <<YAML
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/synth.v', 'in/ref.v.boxes']
$common
mode: replace
reset: {core_rst_n: 0, reg_rst_n: 0}
reset_cycles: 4
golden_x: dont_care
coarse_cells: true
hints: ['in/stages']
report_json: 'rtl_report.json'
log_file: 'rtl_eqcheck.log'
YAML

cat > "$work/layout.yaml" <<YAML
input_paths:
  - ['in/synth.v']
  - ['in/net.v']
$common
registers: paired
report_json: 'layout_report.json'
log_file: 'layout_eqcheck.log'
YAML

# Run one job within what is left of the budget
# Its exit code goes to the array verdicts, since eqcheck answers 0, 1 or 2 and more for a refusal.
cd "$work"
start=$(date +%s)
declare -A verdicts
prove() {
  local job=$1 left=$(( budget - ($(date +%s) - start) ))
  (( left >= 60 )) || left=60
  sed -i "/^budget_wall_s:/d" "$job.yaml"
  echo "budget_wall_s: $left" >> "$job.yaml"
  echo "equivalence: proving $2, ${left} s left, log in $work/${job}_eqcheck.log"
  local status=0
  eqcheck --config "$job.yaml" > "$job.run.log" 2>&1 || status=$?
  grep -i "verdict" "$job.run.log" | tail -1 || true

  # Count a named difference of the layout job as one
  # With registers paired by name a changed gate can still end undecided, because the registers behind
  # it lose their partners, but the diagnosis then names the points that differ.
  if [[ $job == layout && $status -eq 2 ]] && grep -q "diagnosis: points that differ" "$job.run.log"; then
    grep "diagnosis: points that differ" "$job.run.log" | tail -1 | cut -c1-400
    status=1
  fi
  verdicts[$job]=$status
}

prove rtl "the RTL against the synthesized netlist"
prove layout "the synthesized netlist against $netlist"
echo "equivalence: exit codes rtl ${verdicts[rtl]}, layout ${verdicts[layout]} after $(( $(date +%s) - start )) s"

# Only an undecided end (exit 2) can stand as a listed miss, and a difference never can
undecided=0
for job in rtl layout; do
  case ${verdicts[$job]} in
    0) ;;
    2) undecided=1 ;;
    *) echo "equivalence: FAILED ($job job, exit ${verdicts[$job]})"; exit 1 ;;
  esac
done
if [[ $undecided -eq 1 ]]; then
  if [[ $listed -eq 1 ]]; then
    echo "equivalence: undecided within the budget, listed as pending"
    exit 0
  fi
  echo "equivalence: FAILED (undecided within the budget)"
  exit 1
fi
if [[ $listed -eq 1 ]]; then
  echo "equivalence: proven, but the pending list still names it"
  exit 1
fi
echo "equivalence: netlist equal to the RTL"
