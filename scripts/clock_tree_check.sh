#!/usr/bin/env bash
# Clock tree check at every corner
set -uo pipefail
cd "$(dirname "$0")/.."

out=${PWR_OUT:-build/pwr}
export PWR_OUT=$out
[[ -n ${LAYOUT:-} ]] || { echo "LAYOUT is not set; run through make"; exit 1; }
mkdir -p "$out"

# Load one corner a session, so that no corner's delays leak into another's
failed=0
for corner in slow typ fast; do
  for mode in func shift capture; do
    log=$out/clock_${corner}_$mode.log
    echo "Clock tree in $mode mode at the $corner corner, log in $log"
    status=0
    CLOCK_CORNER=$corner CLOCK_MODE=$mode $LAYOUT scripts/clock_tree_check.tcl > "$log" 2>&1 || status=$?
    grep -e '^core_clk' -e '^reg_clk' -e '^test_clk' -e '^SRAM lead' -e '^FAIL' "$log" | sed 's/^/  /'
    if [[ $status -ne 0 ]] || ! grep -q "Clock tree check passed" "$log"; then
      grep -m 3 -e '^Error' -e '\[ERROR' "$log" | sed 's/^/  /'
      echo "  $corner $mode: FAIL (exit $status)"
      failed=$((failed + 1))
    else
      echo "  $corner $mode: pass"
    fi
  done
done

if [[ $failed -ne 0 ]]; then
  echo "Clock tree check FAILED in $failed of 9 sessions"
  exit 1
fi
echo "Clock tree check passed at every corner"
