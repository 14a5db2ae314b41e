#!/usr/bin/env bash
# Idle and busy power from windows of the workload run
#
# tools/idle_power.sh OUT                simulate both windows on the final netlists in poppy, then judge
# tools/idle_power.sh OUT IDLE BUSY      judge the activity files given, without simulating
set -uo pipefail
cd "$(dirname "$0")/.."

stop() {
  echo "$1"
  echo "IDLE POWER FAIL"
  exit 1
}

out=${1:?usage: tools/idle_power.sh OUT [IDLE BUSY]}
for name in TILE_NETLIST TOP_NETLIST TILE_SPEF TOP_SPEF TOP_SDC POWER_LIBS; do
  [[ -n ${!name:-} ]] || stop "$name is not set"
done
export TOP_SPEF
export IDLE_POWER_LIMIT=${IDLE_POWER_LIMIT:-14}
export ACTIVITY_SCOPE=power_window/tb/dut
idle_cycles=${IDLE_CYCLES:-2000}
idle_margin=${IDLE_MARGIN:-100}
busy_product=${BUSY_PRODUCT:-2}
threads=${THREADS:-4}
period=0.9009
mkdir -p "$out"

# Run the power analysis on two activity files
judge() {
  echo "power of the standard cells at the typical corner"
  IDLE_ACTIVITY=$1 BUSY_ACTIVITY=$2 laypnr -threads "$threads" -no_init -no_splash -exit scripts/idle_power.tcl > "$3" 2>&1
  local code=$?
  grep -E '^(error|design read|parasitics|idle:|busy:)' "$3" | sed 's/^/    /'
  grep '^idle power:' "$3"
  if [[ $code -ne 0 ]] || ! grep -qx 'IDLE POWER PASS' "$3"; then
    grep -qx 'IDLE POWER FAIL' "$3" || tail -n 20 "$3"
    echo "see $3"
    echo "IDLE POWER FAIL"
    return 1
  fi
  echo "IDLE POWER PASS"
}

if [[ $# -eq 3 ]]; then
  judge "$2" "$3" "$out/power.given.log"
  exit $?
fi

kit=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell
for file in "$TILE_NETLIST" "$TOP_NETLIST" "$TILE_SPEF" "$TOP_SPEF" "$TOP_SDC" $POWER_LIBS; do
  [[ -f $file ]] || stop "missing $file"
done
bench_files=$(ls tb/*.sv | grep -v '_tb\.sv$'; echo tb/ktc_tb.sv)

# Run the RTL workload with an idle stretch after bring-up, to place the windows
mkdir -p "$out/rtl"
{
  echo rtl/ktc_pkg.sv
  ls rtl/*.sv | grep -v '^rtl/ktc_pkg.sv$'
  echo sim/fakeram7_256x256.sv
  for cells in AO_RVT_TT_201020 INVBUF_RVT_TT_201020 SEQ_RVT_TT_220101; do
    echo "$kit/asap7sc7p5t_$cells.v"
  done
  echo "$bench_files"
} > "$out/rtl/files.f"
plusargs=(+test=workload +idle_cycles="$idle_cycles" +period_ns=$period)
echo "running the RTL workload with $idle_cycles idle cycles"
poppy sim -f "$out/rtl/files.f" --top ktc_tb --seed 1 --threads "$threads" "${plusargs[@]}" > "$out/rtl/workload.log" 2>&1
if [[ $? -ne 0 ]] || [[ $(grep 'BENCH' "$out/rtl/workload.log" | tail -n 1) != "BENCH PASS" ]]; then
  grep -m 5 'ERROR\|rror' "$out/rtl/workload.log"
  stop "the RTL workload fails, see $out/rtl/workload.log"
fi

# Place the idle window inside the stretch and the busy one between two loads in steady state
idle_edge=$(sed -n 's/^\[\([0-9]*\)\] idle for .*/\1/p' "$out/rtl/workload.log")
load_edge() { sed -n "s/^\[\([0-9]*\)\] workload product $1 loaded$/\1/p" "$out/rtl/workload.log"; }
busy_from=$(load_edge "$busy_product")
busy_to=$(load_edge $((busy_product + 1)))
gemm=$(sed -n 's/^FIGURE gemm_cycles //p' "$out/rtl/workload.log")
if [[ -z $idle_edge || -z $busy_from || -z $busy_to || -z $gemm ]]; then
  stop "the RTL log lacks the idle stretch, the loads of products $busy_product and $((busy_product + 1)) or gemm_cycles"
fi
if [[ $((busy_to - busy_from)) -ne $gemm ]]; then
  stop "products $busy_product and $((busy_product + 1)) load $((busy_to - busy_from)) cycles apart, not the steady $gemm"
fi
idle_from=$((idle_edge + idle_margin))
idle_to=$((idle_edge + idle_cycles - idle_margin))
[[ $idle_to -gt $idle_from ]] || stop "an idle stretch of $idle_cycles cycles leaves no window inside margins of $idle_margin"
picoseconds() { printf '%.0f' "$(echo "$1 * $period * 1000" | bc -l)"; }
{
  printf 'window\tfrom_edge\tto_edge\tcycles\tfrom_ps\tto_ps\n'
  printf 'idle\t%d\t%d\t%d\t%s\t%s\n' $idle_from $idle_to $((idle_to - idle_from)) "$(picoseconds $idle_from)" "$(picoseconds $idle_to)"
  printf 'busy\t%d\t%d\t%d\t%s\t%s\n' $busy_from $busy_to $((busy_to - busy_from)) "$(picoseconds $busy_from)" "$(picoseconds $busy_to)"
} > "$out/windows.tsv"
echo "windows, in clk cycles from reset:"
column -t "$out/windows.tsv" | sed 's/^/    /'

# Model the netlists' cells from the corner's Liberty. The kit's own models are built
# of primitives, whose pins the simulator leaves out of the activity.
mkdir -p "$out/gate"
cat "$TILE_NETLIST" "$TOP_NETLIST" | grep -o '^\s*[A-Za-z0-9_]*_ASAP7_75t_[A-Z]*\s' | tr -d ' \t' | sort -u > "$out/gate/cells.txt"
# shellcheck disable=SC2086
python3 scripts/cell_models.py $POWER_LIBS --cells "$out/gate/cells.txt" --out "$out/gate/cells.v" > "$out/gate/cells.log" 2>&1 \
  || { cat "$out/gate/cells.log"; stop "the cells can't be modelled"; }
echo "    $(tail -n 1 "$out/gate/cells.log")"

# Wrap the bench, so that a run ends at the end of its window.
cat > "$out/gate/power_window.sv" <<'EOF'
`timescale 1ns/1ps
module power_window;
  ktc_tb tb ();
  real to_ns;
  initial begin
    if (!$value$plusargs("window_to_ns=%f", to_ns)) begin
      $display("ERROR: no +window_to_ns");
      $finish;
    end
    #(to_ns);
    $display("WINDOW DONE at %0.3f ns", $realtime);
    $finish;
  end
endmodule
EOF
printf '%s\n' "$out/gate/cells.v" sim/fakeram7_256x256.sv "$TILE_NETLIST" "$TOP_NETLIST" $bench_files \
  "$out/gate/power_window.sv" > "$out/gate/files.f"

# Simulate the netlists to the end of each window, writing the window's activity
for window in idle busy; do
  read -r from_ps to_ps < <(awk -F'\t' -v w=$window '$1 == w { print $5, $6 }' "$out/windows.tsv")
  log=$out/gate/$window.log
  echo "simulating the netlists to the end of the $window window"
  start=$(date +%s)
  poppy sim -f "$out/gate/files.f" --top power_window --seed 1 --threads "$threads" \
    --activity "$out/gate/$window.saif" --activity-scope power_window.tb.dut --activity-from "$from_ps" \
    "${plusargs[@]}" +window_to_ns="$(echo "$to_ps / 1000" | bc -l)" > "$log" 2>&1
  code=$?
  if [[ $code -ne 0 ]] || ! grep -q '^WINDOW DONE' "$log" || grep -q 'ERROR\|BENCH FAIL' "$log"; then
    grep -m 5 'ERROR\|rror' "$log"
    stop "the $window window did not simulate cleanly, see $log"
  fi

  # The bench's steps must come in the same cycles as in the RTL run that placed the window.
  steps='^\[[0-9]*\] \(idle for\|workload product\)'
  count=$(grep -c "$steps" "$log")
  if [[ $count -eq 0 ]] || ! diff <(grep "$steps" "$log") <(grep "$steps" "$out/rtl/workload.log" | head -n "$count") > /dev/null; then
    stop "the netlists reach the bench's steps in other cycles than the RTL does, see $log"
  fi
  echo "    $(( $(date +%s) - start )) s, $count bench steps in the same cycles as in the RTL"

  # The power analysis finds instances by their plain names, so drop the escapes.
  sed -E '/^\(INSTANCE /s/\\//g' "$out/gate/$window.saif" > "$out/$window.saif" && rm "$out/gate/$window.saif"
  grep -q "^(DURATION $((to_ps - from_ps)))$" "$out/$window.saif" \
    || stop "the $window activity does not last the window's $((to_ps - from_ps)) ps"
done

judge "$out/idle.saif" "$out/busy.saif" "$out/power.log"
