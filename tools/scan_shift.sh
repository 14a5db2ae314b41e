#!/usr/bin/env bash
# Scan shift simulation of a tile netlist
#
# tools/scan_shift.sh NETLIST CHAINS.tsv BUILD_DIR [+seed=N]
#
# Shifts a pattern through every chain of the netlist in poppy, with the kit's cell
# models, and fails on any wrong bit. CHAINS.tsv is the chain order that the
# stitching step writes (chain, position, instance, ...).
set -uo pipefail
cd "$(dirname "$0")/.."

if [[ $# -lt 3 ]]; then
  echo "usage: tools/scan_shift.sh NETLIST CHAINS.tsv BUILD_DIR [+seed=N]"
  exit 2
fi
netlist=$1
chains=$2
build=$3
shift 3
kit=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell
for file in "$netlist" "$chains" tb/ktc_tile_scan_tb.sv; do
  [[ -f $file ]] || { echo "missing $file"; echo "SCAN SHIFT FAIL"; exit 1; }
done
mkdir -p "$build"

# The kit models only its RVT cells. Copy them for each flavour under the flavour's
# names, and give the flop outputs 50 ps, so that a clock edge that passes the tree
# in zero time never races the data of the flop before.
models=()
for tag in R L SL; do
  for cells in AO_RVT_TT_201020 INVBUF_RVT_TT_201020 OA_RVT_TT_201020 SIMPLE_RVT_TT_201020 SEQ_RVT_TT_220101; do
    copy=$build/asap7sc7p5t_${cells%%_RVT*}_$tag.v
    sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$tag/g" \
        -e 's/^\(\s*\)buf (\(QN\?\), /\1buf #0.05 (\2, /' "$kit/asap7sc7p5t_$cells.v" > "$copy"
    models+=("$copy")
  done
done

# chain lengths from the chain order
lengths=()
for chain in 0 1 2 3; do
  count=$(awk -F'\t' -v chain=$chain 'NR > 1 && $1 == chain' "$chains" | wc -l)
  lengths+=("+length$chain=$count")
done
echo "chains of $netlist: ${lengths[*]}"

printf '%s\n' "${models[@]}" "$netlist" tb/ktc_tile_scan_tb.sv > "$build/files.f"
log=$build/scan_shift.log
start=$(date +%s)
poppy sim -f "$build/files.f" --top ktc_tile_scan_tb -nospecify --threads 8 "${lengths[@]}" "$@" > "$log" 2>&1
code=$?
grep -E '^chain|^shifting|^cycle|SCAN SHIFT|rror' "$log" | head -40
echo "simulated in $(( $(date +%s) - start )) s, log in $log"
if [[ $code -ne 0 ]] || ! grep -q '^SCAN SHIFT PASS' "$log"; then
  echo "SCAN SHIFT FAIL"
  exit 1
fi
