#!/usr/bin/env bash
# Idle power against full load on the routed netlist
set -uo pipefail
cd "$(dirname "$0")/.."

out=${PWR_OUT:-build/pwr_gate}
trace=$out/trace
netlist=${NETLIST:-build/flow/final.v}
export PWR_OUT=$out
[[ -n ${LAYOUT:-} ]] || { echo "LAYOUT is not set; run through make"; exit 1; }
[[ -f $netlist ]] || { echo "netlist $netlist is missing"; exit 1; }
command -v verilator > /dev/null || { echo "verilator is not on PATH"; exit 1; }
mkdir -p "$trace"
started=$SECONDS

# Write the trace top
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

# Pick the cell models
# The kit's flop, latch and clock gate models take their clock and reset through the delayed
# signals of timing checks, which Verilator leaves undriven, so these cells use the models of
# tb/cells, written from the Liberty functions. Every other cell uses the kit's model.
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
cell_models=$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v
[[ -f $cell_models ]] || { echo "cell models $cell_models are missing"; exit 1; }
used=$(grep -oE '^\s*sg13g2_[a-z0-9_]+\s' "$netlist" | tr -d ' ' | sort -u)
timed=$(awk '/^module/ {name = $2} /notifier/ {print name}' "$cell_models" | sort -u)
own_models=()
for cell in $(comm -12 <(echo "$used") <(echo "$timed")); do
  [[ -f tb/cells/$cell.v ]] || { echo "no model of $cell in tb/cells"; exit 1; }
  own_models+=("tb/cells/$cell.v")
done
echo "netlist $netlist: $(echo "$used" | wc -l) cell types, own models for ${own_models[*]##*/}"

# List the sources
{
  echo tb/orthoclase_sed_tb.sv
  echo "$trace/power_trace.sv"
  echo "$netlist"
  printf '%s\n' "${own_models[@]}"
  for model in sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
      sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
      sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v sg13g2_stdcell/verilog/sg13g2_stdcell.v \
      sg13g2_stdcell/verilog/sg13g2_udp.v; do
    [[ -f $kit/$model ]] || { echo "kit model $kit/$model is missing"; exit 1; }
    echo "-v $kit/$model"
  done
} > "$trace/files.f"

# Trace the nets of the netlist, and neither the testbench nor the insides of the cell models
# The window script gives each pin the activity of its net.
{
  echo '`verilator_config'
  echo 'tracing_off -scope "power_trace.bench"'
  echo 'tracing_on -scope "power_trace.bench.dut"'
  for model in "${own_models[@]}" $(sed -n 's/^-v //p' "$trace/files.f"); do
    echo "tracing_off -file \"$model\""
  done
} > "$trace/trace.vlt"

# Build the gate-level bench, unless its sources are unchanged
# The own models take precedence over the kit's library file, which Verilator reports as MODDUP.
# The C++ files are compiled one by one, because grouped they need over 10 GB each.
# Gate optimization is off because with it Verilator stops with an internal error (V3Localize)
# at the testbench's forked tasks whenever the gate-level DUT is traced.
options="--binary --timing --trace-saif --trace-underscore -fno-gate -Wno-fatal -Wno-lint -Wno-style -Wno-MODDUP \
  -Wno-SPECIFYIGN --timescale 1ns/1ps --top-module power_trace -j 4 --output-groups 0"
hash=$( { cat $(grep -v '^-v' "$trace/files.f") "$trace/trace.vlt"; echo "$options"; } | sha256sum | cut -c1-64)
binary=$trace/obj/Vpower_trace
if [[ -x $binary && -f $trace/build.hash && $(cat "$trace/build.hash") == "$hash" ]]; then
  echo "gate-level bench: sources unchanged, build kept"
else
  echo "building the gate-level bench in Verilator, log in $trace/build.log"
  step=$SECONDS
  rm -rf "$trace/build.hash" "$trace/obj"
  verilator $options -Mdir "$trace/obj" "$trace/trace.vlt" -f "$trace/files.f" > "$trace/build.log" 2>&1 \
    || { tail -n 20 "$trace/build.log"; echo "gate-level bench build failed"; exit 1; }
  echo "$hash" > "$trace/build.hash"
  echo "  built in $((SECONDS - step)) s"
fi

# Run each test whole, then traced up to the start and up to the end of its window
# The activity of the window is the difference of the two traces, because a run repeats exactly.
declare -A window_figures=([idle]="idle_start_ns idle_end_ns" [workload]="busy_start_ns busy_end_ns")
for test in idle workload; do
  log=$trace/$test.log
  echo "running test=$test on the netlist"
  step=$SECONDS
  "$binary" +test=$test +period_ns=7.843 > "$log" 2>&1
  status=$?
  last=$(grep -v -e '^- ' -e '^\s*$' "$log" | tail -n 1)
  if [[ $status -ne 0 || $last != "BENCH PASS" ]] || grep -q 'BENCH FAIL' "$log"; then
    echo "test=$test did not pass on the netlist (exit $status, last line: $last)"
    exit 1
  fi
  echo "  BENCH PASS in $((SECONDS - step)) s"
  read -r start_figure end_figure <<< "${window_figures[$test]}"
  start_ns=$(awk -v name="$start_figure" '$1 == "FIGURE" && $2 == name {print $3}' "$log")
  end_ns=$(awk -v name="$end_figure" '$1 == "FIGURE" && $2 == name {print $3}' "$log")
  if [[ -z $start_ns || -z $end_ns || $end_ns -le $start_ns ]]; then
    echo "test=$test printed no window ($start_figure, $end_figure)"
    exit 1
  fi

  # Trace both ends of the window side by side
  echo "  tracing the window $start_ns to $end_ns ns"
  step=$SECONDS
  pids=()
  for edge in start end; do
    stop=$([[ $edge == start ]] && echo "$start_ns" || echo "$end_ns")
    "$binary" +test=$test +period_ns=7.843 +trace_file="$trace/${test}_$edge.saif" +trace_stop_ns="$stop" \
      > "$trace/${test}_$edge.log" 2>&1 &
    pids+=($!)
  done
  failed=0
  for pid in "${pids[@]}"; do
    wait "$pid" || failed=1
  done
  if [[ $failed -ne 0 ]]; then
    echo "a traced run of test=$test failed, logs in $trace/${test}_*.log"
    exit 1
  fi
  echo "  traced in $((SECONDS - step)) s"
  python3 scripts/idle_power_gate.py "$trace/${test}_start.saif" "$trace/${test}_end.saif" "$start_ns" "$end_ns" \
    "$netlist" "$trace/window_$test.saif" || { echo "activity of test=$test cannot be derived"; exit 1; }
done

# Keep the two activities together, so that both always come from one build
cp "$trace/window_idle.saif" "$trace/window_workload.saif" "$out/"

# Price both activities on the layout
echo "pricing idle and workload activity, log in $out/idle_power_gate.log"
step=$SECONDS
status=0
$LAYOUT scripts/idle_power_gate.tcl > "$out/idle_power_gate.log" 2>&1 || status=$?
grep -e '^Annotation' -e '^Standard-cell' -e '^Idle' -e '^FAIL' "$out/idle_power_gate.log" | sed 's/^/  /'
echo "  priced in $((SECONDS - step)) s, $((SECONDS - started)) s in all"
if [[ $status -ne 0 ]] || ! grep -q "Idle power check passed" "$out/idle_power_gate.log"; then
  grep -m 3 -e '^Error' -e '\[ERROR' "$out/idle_power_gate.log" | sed 's/^/  /'
  echo "Gate-level idle power check FAILED"
  exit 1
fi
echo "Gate-level idle power check passed"
