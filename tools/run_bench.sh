#!/usr/bin/env bash
# Build and run the Keflavik-TC testbench
#
# tools/run_bench.sh                     build with Verilator, run every run below
# tools/run_bench.sh "+test=resets +seed=2" ...    build, run only the runs given
# tools/run_bench.sh --poppy [RUN ...]   run in the four-state simulator instead
set -uo pipefail
cd "$(dirname "$0")/.."

build=${BENCH_BUILD:-build/bench}
kit=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell
period=0.9009
runs=(
  "+test=workload"
  "+test=formats"
  "+test=faults_permanent"
  "+test=faults_mixed"
  "+test=directed"
  "+test=resets +seed=1"
  "+test=protocol +seed=1"
  "+test=registers +seed=1"
  "+test=inject_passes +seed=1"
  "+test=load_buffer +seed=1"
  "+test=infinities +seed=1"
)

simulator=verilator
if [[ ${1:-} == --poppy ]]; then
  simulator=poppy
  shift
fi
if [[ $# -gt 0 ]]; then
  runs=("$@")
fi

# list the sources: package first, the rest of the RTL, the SRAM model, kit cells, bench
mkdir -p "$build"
files=$build/files.f
{
  echo rtl/ktc_pkg.sv
  ls rtl/*.sv | grep -v '^rtl/ktc_pkg.sv$'
  echo sim/fakeram7_256x256.sv
  for cells in AO_RVT_TT_201020 INVBUF_RVT_TT_201020 SEQ_RVT_TT_220101; do
    echo "$kit/asap7sc7p5t_$cells.v"
  done
  ls tb/*.sv
} > "$files"
for file in $(cat "$files"); do
  [[ -f $file ]] || { echo "missing source $file"; exit 1; }
done

status=0
if [[ $simulator == verilator ]]; then
  echo "building the bench in $build/obj"
  start=$(date +%s.%N)
  verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
      -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
      --output-split-cfuncs 1000 -j 8 -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
      --top-module ktc_tb --Mdir "$build/obj" -o bench -f "$files" > "$build/build.log" 2>&1 \
    || { grep -m 5 '%Error' "$build/build.log"; echo "the bench does not build, see $build/build.log"; exit 1; }
  echo "built in $(echo "$(date +%s.%N) - $start" | bc) s"
  total=0
  for run in "${runs[@]}"; do
    name=$(echo "$run" | tr -d '+' | tr ' ' ',')
    log=$build/run.$name.log
    start=$(date +%s.%N)
    # shellcheck disable=SC2086
    "$build/obj/bench" +verilator+seed+1 $run +period_ns=$period > "$log" 2>&1
    code=$?
    seconds=$(echo "$(date +%s.%N) - $start" | bc)
    total=$(echo "$total + $seconds" | bc)
    verdict=$(grep -v '^- \|^FIGURE ' "$log" | grep -v '^\s*$' | tail -1)
    if [[ $code -ne 0 || $verdict != "BENCH PASS" ]] || grep -q 'BENCH FAIL' "$log"; then
      status=1
      verdict="FAIL ($(grep -m 1 'ERROR' "$log" | cut -c 1-160))"
    fi
    printf '%-32s %7.2f s  %s\n' "$name" "$seconds" "$verdict"
    grep '^FIGURE ' "$log" | sed 's/^/    /'
  done
  printf 'all runs together: %.2f s\n' "$total"
else
  for run in "${runs[@]}"; do
    name=$(echo "$run" | tr -d '+' | tr ' ' ',')
    log=$build/poppy.$name.log
    seed=$(echo "$run" | sed -n 's/.*+seed=\([0-9]*\).*/\1/p')
    # shellcheck disable=SC2086
    poppy sim -f "$files" --top ktc_tb --seed "${seed:-1}" $run +period_ns=$period > "$log" 2>&1
    code=$?
    verdict=$(grep -v '^FIGURE ' "$log" | grep 'BENCH' | tail -1)
    [[ $code -eq 0 && $verdict == "BENCH PASS" ]] || status=1
    printf '%-32s exit %d  %s\n' "$name" "$code" "${verdict:-no verdict}"
  done
fi
exit $status
