#!/usr/bin/env bash
# Prove the VC-1 bitplane step of the working tree equal to that of an earlier commit
# Both forms of rtl/vc1_bitplane.sv (a combinational module) are renamed, joined in a miter and handed
# to a SAT proof, which fails on any input where an output differs.
# usage: scripts/rtl_miter/bitplane_miter.sh COMMIT [FILE]
# FILE replaces the working tree's module, for a check on a bad input.
set -euo pipefail
commit=${1:?usage: bitplane_miter.sh COMMIT [FILE]}
file=${2:-rtl/vc1_bitplane.sv}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
git show "$commit:rtl/vc1_bitplane.sv" | sed 's/^module vc1_bitplane\b/module gold/' > "$work/gold.sv"
sed 's/^module vc1_bitplane\b/module gate/' "$file" > "$work/gate.sv"
grep -q '^module gold' "$work/gold.sv" || { echo "FAIL: no module in $commit:rtl/vc1_bitplane.sv"; exit 1; }
grep -q '^module gate' "$work/gate.sv" || { echo "FAIL: no module in $file"; exit 1; }
cat > "$work/miter.ys" <<SCRIPT
read_slang $work/gold.sv $work/gate.sv rtl/vc1_norm6_table.sv --top gold --top gate
proc
miter -equiv -flatten -make_assert gold gate miter
hierarchy -top miter
sat -verify -prove-asserts -show-ports miter
SCRIPT
if yosys -q -l "$work/miter.log" -s "$work/miter.ys" > /dev/null 2>&1 && grep -q 'SAT proof finished - no model found: SUCCESS' "$work/miter.log"; then
    echo "PASS: $file equals rtl/vc1_bitplane.sv of $commit"
else
    grep -E 'ERROR|FAIL' "$work/miter.log" | head -5
    echo "FAIL: $file differs from $commit or the proof did not finish"
    exit 1
fi
