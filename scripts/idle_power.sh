#!/usr/bin/env bash
# Idle power against full load
set -uo pipefail
cd "$(dirname "$0")/.."

out=${PWR_OUT:-build/pwr}
trace=$out/trace
export PWR_OUT=$out
[[ -n ${LAYOUT:-} ]] || { echo "LAYOUT is not set; run through make"; exit 1; }
mkdir -p "$trace"

# Write the trace top
# The testbench writes no files, so a wrapper opens the activity file and can end the run early.
cat > "$trace/power_trace.sv" <<'SV'
module power_trace;
  orthoclase_sed_tb bench ();
  initial begin
    string path;
    longint stop_ns;
    if ($value$plusargs("trace_file=%s", path)) begin
      $dumpfile(path);
      $dumpvars(0, bench.dut);
    end
    if ($value$plusargs("trace_stop_ns=%d", stop_ns)) begin
      #(stop_ns * 1ns);
      $finish;
    end
  end
endmodule
SV

# List the sources as synthesis reads them, shared package first
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
{
  echo rtl/sed_pkg.sv
  for file in $(ls rtl/*.sv | sort); do
    [[ $file == rtl/sed_pkg.sv ]] || echo "$file"
  done
} > "$trace/files.f"
{
  echo tb/orthoclase_sed_tb.sv
  echo "$trace/power_trace.sv"
  for model in sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
      sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
      sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v sg13g2_stdcell/verilog/sg13g2_stdcell.v \
      sg13g2_stdcell/verilog/sg13g2_udp.v; do
    echo "-v $kit/$model"
  done
} >> "$trace/files.f"

# Build the RTL bench with activity tracing, unless its sources are unchanged
hash=$(cat $(grep -v '^-v' "$trace/files.f") | sha256sum | cut -c1-64)
binary=$trace/obj/Vpower_trace
if [[ -x $binary && -f $trace/build.hash && $(cat "$trace/build.hash") == "$hash" ]]; then
  echo "trace bench: sources unchanged, build kept"
else
  echo "building the trace bench in Verilator, log in $trace/build.log"
  rm -f "$trace/build.hash"
  verilator --binary --timing --trace-saif --trace-underscore -Wno-fatal -Wno-lint -Wno-style \
    --timescale 1ns/1ps --top-module power_trace -j 3 -Mdir "$trace/obj" -f "$trace/files.f" \
    > "$trace/build.log" 2>&1 || { tail -n 20 "$trace/build.log"; echo "trace bench build failed"; exit 1; }
  echo "$hash" > "$trace/build.hash"
fi

# Run each test whole, then traced up to the start and up to the end of its window
# The activity of the window is the difference of the two traces, because a run repeats exactly.
declare -A window_figures=([idle]="idle_start_ns idle_end_ns" [workload]="busy_start_ns busy_end_ns")
for test in idle workload; do
  log=$trace/$test.log
  echo "running test=$test"
  "$binary" +test=$test +period_ns=7.843 > "$log" 2>&1
  status=$?
  last=$(grep -v -e '^- ' -e '^\s*$' "$log" | tail -n 1)
  if [[ $status -ne 0 || $last != "BENCH PASS" ]] || grep -q 'BENCH FAIL' "$log"; then
    echo "test=$test did not pass (exit $status, last line: $last)"
    exit 1
  fi
  read -r start_figure end_figure <<< "${window_figures[$test]}"
  start_ns=$(awk -v name="$start_figure" '$1 == "FIGURE" && $2 == name {print $3}' "$log")
  end_ns=$(awk -v name="$end_figure" '$1 == "FIGURE" && $2 == name {print $3}' "$log")
  if [[ -z $start_ns || -z $end_ns || $end_ns -le $start_ns ]]; then
    echo "test=$test printed no window ($start_figure, $end_figure)"
    exit 1
  fi
  echo "  window $start_ns to $end_ns ns"
  for edge in start end; do
    stop=$([[ $edge == start ]] && echo "$start_ns" || echo "$end_ns")
    "$binary" +test=$test +period_ns=7.843 +trace_file="$trace/${test}_$edge.saif" +trace_stop_ns="$stop" \
      > "$trace/${test}_$edge.log" 2>&1 || { echo "traced run of test=$test to $stop ns failed"; exit 1; }
  done
  python3 scripts/idle_power.py "$trace/${test}_start.saif" "$trace/${test}_end.saif" "$trace/activity_$test.txt" \
    || { echo "activity of test=$test cannot be derived"; exit 1; }
done

# Keep the two activities together, so that both always come from one build
cp "$trace/activity_idle.txt" "$trace/activity_workload.txt" "$out/"

# Price both activities on the layout
echo "pricing idle and workload activity, log in $out/idle_power.log"
status=0
$LAYOUT scripts/idle_power.tcl > "$out/idle_power.log" 2>&1 || status=$?
grep -e '^Activity' -e '^Standard-cell' -e '^Idle' -e '^FAIL' -e '^Macro' "$out/idle_power.log" | sed 's/^/  /'
if [[ $status -ne 0 ]] || ! grep -q "Idle power check passed" "$out/idle_power.log"; then
  grep -m 3 -e '^Error' -e '\[ERROR' "$out/idle_power.log" | sed 's/^/  /'
  echo "Idle power check FAILED"
  exit 1
fi
echo "Idle power check passed"
