#!/usr/bin/env bash
# Four-state reset check of the partition top
#
# tools/reset_check.sh BUILD_DIR [RTL_DIR]
#
# Runs tb/ktc_reset_tb.sv in poppy from an unknown state, once for each reset
# sequence, and fails on a control output of ktc_top that is still X or Z once the
# specification needs it known, on an AXI4-Lite handshake or irq that is not low
# from the assertion of either reset until its release, on ld_ready or res_valid that
# is not low from the assertion of rst_n, and on a first access after a reset that is
# not handled normally.
# RTL_DIR (rtl by default) lets a damaged copy be run.
set -uo pipefail

if [[ $# -lt 1 || $# -gt 2 ]]; then
  echo "usage: tools/reset_check.sh BUILD_DIR [RTL_DIR]"
  echo "RESET FOUR-STATE FAIL"
  exit 2
fi
build=$(realpath -m "$1")
rtl=$(realpath -m "${2:-$(dirname "$0")/../rtl}")
cd "$(dirname "$0")/.."
bench=tb/ktc_reset_tb.sv
sequences=(together staggered core block core_write core_read block_write block_read)

fail() {
  echo "$1"
  echo "RESET FOUR-STATE FAIL"
  exit 1
}

[[ -n ${FLOW_HOME:-} ]] || fail "FLOW_HOME is not set"
kit=$FLOW_HOME/platforms/asap7/verilog/stdcell

command -v poppy > /dev/null || fail "the simulator (poppy) is not on PATH"
[[ -f $rtl/ktc_pkg.sv && -f $rtl/ktc_top.sv ]] || fail "missing ktc_pkg.sv or ktc_top.sv in $rtl"
mkdir -p "$build" || fail "cannot make $build"

# list the sources: package first, the rest of the RTL, the SRAM model, kit cells, bench
files=$build/files.f
{
  echo "$rtl/ktc_pkg.sv"
  ls "$rtl"/*.sv | grep -v '/ktc_pkg\.sv$'
  echo sim/fakeram7_256x256.sv
  for cells in AO_RVT_TT_201020 INVBUF_RVT_TT_201020 SEQ_RVT_TT_220101; do
    echo "$kit/asap7sc7p5t_$cells.v"
  done
  echo "$bench"
} > "$files"
while read -r file; do
  [[ -f $file ]] || fail "missing source $file"
done < "$files"
echo "sources of the run in $files ($(wc -l < "$files") files, RTL from $rtl)"

# run each sequence from X, and read its table
status=0
start=$(date +%s)
for sequence in "${sequences[@]}"; do
  log=$build/reset_$sequence.log
  begin=$(date +%s)
  echo "running the $sequence sequence"
  timeout 300 poppy sim -f "$files" --top ktc_reset_tb --seed 1 --threads 4 +sequence="$sequence" > "$log" 2>&1
  code=$?
  verdict=$(grep -E '^RESET FOUR-STATE (PASS|FAIL)$' "$log" | tail -1)
  sed -n '/^cycles: /,/^axil_rdata /p' "$log"
  grep -m 12 '^ERROR' "$log"
  if [[ $code -ne 0 || $verdict != "RESET FOUR-STATE PASS" ]]; then
    status=1
    [[ -n $verdict ]] || grep -m 5 -i 'error' "$log"
    echo "$sequence: FAIL (exit $code, ${verdict:-no verdict}), log in $log"
  else
    echo "$sequence: pass in $(( $(date +%s) - begin )) s"
  fi
done
echo "simulated in $(( $(date +%s) - start )) s, logs in $build"

if [[ $status -ne 0 ]]; then
  echo "RESET FOUR-STATE FAIL"
  exit 1
fi
echo "RESET FOUR-STATE PASS"
