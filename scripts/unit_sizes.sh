#!/usr/bin/env bash
# Unit sizes of the top's own logic
set -euo pipefail
cd "$(dirname "$0")/.."

work=${1:-build/unit_sizes}
lib=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
mkdir -p "$work"
files=$(ls rtl/*.sv | grep -v -E '/dse_(lane|rebuild)(_.*)?\.sv|/dse_top\.sv' | tr '\n' ' ')

# Synthesize each unit on its own with RVT cells
for unit in dse_station dse_settings dse_merge dse_crossbar dse_tracker dse_ingest_port; do
  echo "unit_sizes: synthesizing $unit"
  cat > "$work/$unit.ys" <<SCRIPT
read_liberty -lib $lib/fakeram_256x64.lib
read_verilog -sv tb/ICGx1_ASAP7_75t_R.sv
read_slang $files --top $unit
hierarchy -top $unit
synth -top $unit -flatten
dfflibmap -liberty $lib/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
abc -liberty $lib/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib -liberty $lib/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz -liberty $lib/asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz -liberty $lib/asap7sc7p5t_OA_RVT_SS_nldm_211120.lib.gz -liberty $lib/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
tee -q -o $work/$unit.stat stat
SCRIPT
  yosys -q -s "$work/$unit.ys" > "$work/$unit.log" 2>&1
done

# Print cells and flops per unit
printf '%-18s %8s %8s\n' unit cells flops
for unit in dse_station dse_settings dse_merge dse_crossbar dse_tracker dse_ingest_port; do
  cells=$(awk '/ cells$/ {print $1; exit}' "$work/$unit.stat")
  flops=$(awk '/DFF|DHL|DLL/ {sum += $1} END {print sum + 0}' "$work/$unit.stat")
  if [ -z "$cells" ]; then
    echo "unit_sizes: no cell count for $unit in $work/$unit.stat"
    exit 1
  fi
  printf '%-18s %8s %8s\n' "$unit" "$cells" "$flops"
done
