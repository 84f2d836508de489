#!/usr/bin/env bash
# Build and run the testbench
set -euo pipefail
cd "$(dirname "$0")/.."

build=${BENCH_BUILD:-build/bench}
period_ns=7.843
top=orthoclase_sed_tb
simulators=${SIMULATORS:-"verilator simulator"}
extra_args=${BENCH_ARGS:-}

default_runs=(
  "+test=workload"
  "+test=idle +sram_fault_a=3FF"
  "+test=errors_mpeg2"
  "+test=errors_vc1"
  "+test=ordering"
  "+test=reset_core +seed=2"
  "+test=reset_reg +seed=3"
  "+test=reset_both +seed=4"
  "+test=bist"
  "+test=backpressure +seed=5"
  "+test=registers"
  "+test=tables"
  "+test=vc1_escapes"
)
if [[ -n ${BENCH_RUNS:-} ]]; then
  mapfile -t runs <<< "$BENCH_RUNS"
else
  runs=("${default_runs[@]}")
fi

# Design sources: design.json when it exists, else the package first and the rest of rtl/
if [[ -n ${RTL_FILES:-} ]]; then
  read -r -a design_files <<< "$RTL_FILES"
elif [[ -f design.json ]]; then
  mapfile -t design_files < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
else
  design_files=(rtl/sed_pkg.sv)
  for file in rtl/*.sv; do
    [[ $file == rtl/sed_pkg.sv ]] || design_files+=("$file")
  done
fi
bench_files=(tb/orthoclase_sed_tb.sv)

# Kit models of the SRAM macros and cells, taken only where the RTL instantiates them
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
library_files=(
  tb/models/RM_IHPSG13_1P_512x64_c2_bm_bist.v
  tb/models/RM_IHPSG13_1P_64x64_c2_bm_bist.v
  tb/models/RM_IHPSG13_2P_512x32_c2_bm_bist.v
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
)

for file in "${design_files[@]}" "${bench_files[@]}" "${library_files[@]}"; do
  [[ -f $file ]] || { echo "missing source $file"; exit 1; }
done
mkdir -p "$build"
{
  printf '%s\n' "${design_files[@]}" "${bench_files[@]}"
  printf -- '-v %s\n' "${library_files[@]}"
} > "$build/files.f"

# Judge a log: the last line that is not a simulator trailer must be BENCH PASS
judge() {
  local log=$1 status=$2
  local last
  last=$(grep -v -e '^- ' -e '^\s*$' "$log" | tail -n 1 || true)
  if [[ $status -ne 0 ]]; then echo "exit $status"; return 1; fi
  if grep -q -e 'BENCH FAIL' -e '%Error' -e 'Assertion failed' -e '\$error' "$log"; then
    grep -m 1 -e 'BENCH FAIL' -e '%Error' -e 'Assertion failed' -e '\$error' "$log"
    return 1
  fi
  if [[ $last != "BENCH PASS" ]]; then echo "last line: $last"; return 1; fi
  echo "$(grep '^FIGURE' "$log" | tr '\n' ' ')"
  return 0
}

passed=0
failed=0

run_all() {
  local simulator=$1
  shift
  local name log status start seconds verdict
  for run in "${runs[@]}"; do
    name=$(echo "$run" | sed -e 's/^+//' -e 's/ +/,/g')
    log="$build/$simulator/$name.log"
    start=$(date +%s.%N)
    status=0
    "$@" $run $extra_args +period_ns=$period_ns > "$log" 2>&1 || status=$?
    seconds=$(echo "$(date +%s.%N) - $start" | bc)
    if verdict=$(judge "$log" "$status"); then
      printf '%-10s %-28s PASS %6.1f s  %s\n' "$simulator" "$name" "$seconds" "$verdict"
      passed=$((passed + 1))
    else
      printf '%-10s %-28s FAIL %6.1f s  %s\n' "$simulator" "$name" "$seconds" "$verdict"
      failed=$((failed + 1))
    fi
  done
}

for simulator in $simulators; do
  mkdir -p "$build/$simulator"
  case $simulator in
    verilator)
      echo "building the bench in Verilator"
      verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
        --top-module "$top" -j 2 -Mdir "$build/verilator/obj" -f "$build/files.f" \
        > "$build/verilator/build.log" 2>&1 \
        || { tail -n 20 "$build/verilator/build.log"; echo "verilator build failed"; exit 1; }
      run_all verilator "$build/verilator/obj/V$top"
      ;;
    simulator)
      echo "running the bench in the simulator"
      [[ -n ${SIMULATE:-} ]] || { echo "SIMULATE is not set; run through make"; exit 1; }
      run_all simulator $SIMULATE --cache "$build/simulator/cache" \
        -f "$build/files.f" --top "$top" --seed 1
      ;;
    *)
      echo "unknown simulator $simulator"
      exit 1
      ;;
  esac
done

echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
