#!/usr/bin/env bash
# Static IR drop in functional and shift modes
set -uo pipefail
cd "$(dirname "$0")/../.."

out=${PWR_OUT:-build/pwr}
export PWR_OUT=$out
[[ -n ${LAYOUT:-} ]] || { echo "LAYOUT is not set; run through make"; exit 1; }
mkdir -p "$out"

failed=0
for mode in func shift; do
  echo "IR drop in $mode mode, log in $out/ir_$mode.log"
  rm -f "$out/ir_$mode.rpt"
  status=0
  IR_MODE=$mode $LAYOUT scripts/power/ir_drop.tcl > "$out/ir_$mode.log" 2>&1 || status=$?
  grep -e '^VDD' -e '^VSS' -e '^Power in' -e '^FAIL' -e '^Functional activity' "$out/ir_$mode.log" | sed 's/^/  /'
  if [[ $status -ne 0 ]] || ! grep -q "IR drop check passed" "$out/ir_$mode.log"; then
    grep -m 3 -e '^Error' -e '\[ERROR' "$out/ir_$mode.log" | sed 's/^/  /'
    echo "  $mode: FAIL (exit $status)"
    failed=$((failed + 1))
  else
    echo "  $mode: pass"
  fi

  # Draw each rail's map with the limit as full scale
  limit=$(awk '/^limit_pct/ {print $2}' "$out/ir_$mode.rpt" 2>/dev/null)
  for net in VDD VSS; do
    if [[ -f $out/ir_${mode}_$net.csv && -n $limit ]]; then
      python3 scripts/power/ir_map.py "$out/ir_${mode}_$net.csv" $net 1.20 "$limit" "$out/ir_${mode}_$net.png" | sed 's/^/  /' \
        || { echo "  map of $net failed"; failed=$((failed + 1)); }
    fi
  done
done

if [[ $failed -ne 0 ]]; then
  echo "IR drop check FAILED in $failed mode(s)"
  exit 1
fi
echo "IR drop check passed in both modes"
