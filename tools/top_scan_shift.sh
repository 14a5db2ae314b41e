#!/usr/bin/env bash
# Scan shift simulation of the top netlist
set -uo pipefail
cd "$(dirname "$0")/.."

if [[ $# -lt 5 ]]; then
  echo "usage: tools/top_scan_shift.sh TOP_NETLIST TILE_NETLIST TILE_CHAINS.tsv TOP_CHAINS.tsv BUILD_DIR [+seed=N]"
  exit 2
fi
top_netlist=$1
tile_netlist=$2
tile_chains=$3
top_chains=$4
build=$5
shift 5
kit=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell
sources=(rtl/ktc_pkg.sv sim/fakeram7_256x256.sv tb/ktc_top_scan_tb.sv)
for file in "$top_netlist" "$tile_netlist" "$tile_chains" "$top_chains" "${sources[@]}"; do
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

# chain lengths from the chain tables: each chain of the tile, and the top's own
lengths=()
for chain in $(awk -F'\t' 'NR > 1 { print $1 }' "$tile_chains" | sort -n -u); do
  lengths+=("+tile_length$chain=$(awk -F'\t' -v chain=$chain 'NR > 1 && $1 == chain' "$tile_chains" | wc -l)")
done
for chain in $(awk -F'\t' 'NR > 1 { print $1 }' "$top_chains" | sort -n -u); do
  lengths+=("+length$chain=$(awk -F'\t' -v chain=$chain 'NR > 1 && $1 == chain' "$top_chains" | wc -l)")
done
echo "chains of $top_netlist: ${lengths[*]}"

printf '%s\n' "${models[@]}" "$tile_netlist" "$top_netlist" "${sources[@]}" > "$build/files.f"
log=$build/scan_shift.log
start=$(date +%s)
poppy sim -f "$build/files.f" --top ktc_top_scan_tb -nospecify --threads "${THREADS:-4}" "${lengths[@]}" "$@" 2>&1 \
  | tee "$log" | grep --line-buffered -E '^chain|^shifting|^cycle|SCAN SHIFT|rror'
code=${PIPESTATUS[0]}
echo "simulated in $(( $(date +%s) - start )) s, log in $log"
if [[ $code -ne 0 ]] || ! grep -q '^SCAN SHIFT PASS' "$log"; then
  echo "SCAN SHIFT FAIL"
  exit 1
fi
