#!/usr/bin/env bash
# Build and run the Keflavik-TC testbench
#
# tools/run_bench.sh                     build with Verilator, run every run of both benches below
# tools/run_bench.sh "+test=resets +seed=2" ...    build, run only the runs given
# tools/run_bench.sh --white-box [RUN ...]   the white-box runs alone: clock gate probe and link faults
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
  "+test=edge_cases +seed=1"
)
white_box_runs=(
  "+test=workload"
  "+test=link_b +seed=1"
  "+test=link_chain +seed=1"
  "+test=late_pair +seed=1"
)

simulator=verilator
benches=(ktc_tb ktc_link_tb)
if [[ ${1:-} == --poppy ]]; then
  simulator=poppy
  benches=(ktc_tb)
  shift
elif [[ ${1:-} == --white-box ]]; then
  benches=(ktc_link_tb)
  shift
  if [[ $# -gt 0 ]]; then
    white_box_runs=("$@")
  fi
fi
if [[ $# -gt 0 && ${benches[0]} == ktc_tb ]]; then
  runs=("$@")
  benches=(ktc_tb)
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
  ls tb/*.sv | grep -v '^tb/ktc_\(white_box\|link\)_tb\.sv$'
} > "$files"
for file in $(cat "$files"); do
  [[ -f $file ]] || { echo "missing source $file"; exit 1; }
done

# The link bench holds the white-box bench, whose probe is bound into every tile clock gate, so
# the two are built only into the white-box runs.
white_box_files=$build/files.white_box.f
{
  cat "$files"
  echo tb/ktc_white_box_tb.sv
  echo tb/ktc_link_tb.sv
} > "$white_box_files"

status=0
if [[ $simulator == verilator ]]; then
  for bench in "${benches[@]}"; do
    # The white-box runs build apart and keep their logs apart.
    out=$build
    list=("${runs[@]}")
    sources=$files
    if [[ $bench == ktc_link_tb ]]; then
      out=$build/white_box
      list=("${white_box_runs[@]}")
      sources=$white_box_files
    fi
    mkdir -p "$out"
    echo "building $bench in $out/obj"
    start=$(date +%s.%N)
    verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
        -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
        --output-split-cfuncs 1000 -j "${BENCH_JOBS:-8}" -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
        --top-module "$bench" --Mdir "$out/obj" -o bench -f "$sources" > "$out/build.log" 2>&1 \
      || { grep -m 5 '%Error' "$out/build.log"; echo "$bench does not build, see $out/build.log"; exit 1; }
    echo "built in $(echo "$(date +%s.%N) - $start" | bc) s"
    total=0
    for run in "${list[@]}"; do
      name=$(echo "$run" | tr -d '+' | tr ' ' ',')
      log=$out/run.$name.log
      start=$(date +%s.%N)
      # shellcheck disable=SC2086
      "$out/obj/bench" +verilator+seed+1 $run +period_ns=$period > "$log" 2>&1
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
    printf '%s, all runs together: %.2f s\n' "$bench" "$total"
  done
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
