#!/usr/bin/env bash
# Hawea-RSP local ECO stage: runs flow/eco_local.tcl on the final database
# of one variant (the ECO's) and writes the result, with its final report
# and GDS, into another variant.
#
# usage: flow/eco_local.sh SOURCE_VARIANT VARIANT
# Environment: ECO_LOCAL_MARGIN, ECO_LOCAL_SPLIT_UM, ECO_LOCAL_ANTENNA_ROUNDS, FLOW_CPUS, NUM_CORES.
set -euo pipefail
cd "$(dirname "$0")/.."

source_variant=$1
variant=$2
results=build/flow/results/sky130hd/hawea_rsp
reports=build/flow/reports/sky130hd/hawea_rsp
cpus=${FLOW_CPUS:-0-7}
cores=${NUM_CORES:-8}
orfs=(taskset -c "$cpus" make --no-print-directory -f "${FLOW_HOME:-/opt/orfs/flow}/Makefile"
  DESIGN_CONFIG="$PWD/flow/config.mk" WORK_HOME="$PWD/build/flow" NUM_CORES="$cores")

for file in 6_final.odb 6_final.sdc 5_route.sdc 1_2_yosys.v 1_2_yosys.sdc; do
  [ -f "$results/$source_variant/$file" ] ||
    { echo "eco_local: FAIL missing $results/$source_variant/$file"; exit 1; }
done

rm -rf "$results/$variant" "$reports/$variant" "build/flow/logs/sky130hd/hawea_rsp/$variant"
mkdir -p "$results/$variant" "$reports/$variant"
# The netlist of synthesis and the scan reports stay those of the flow;
# sign-off and the scan shift read them from this variant's folders.
cp "$results/$source_variant/1_2_yosys.v" "$results/$source_variant/1_2_yosys.sdc" \
  "$results/$source_variant/5_route.sdc" "$results/$variant/"
cp "$reports/$source_variant"/scan_*.txt "$reports/$variant/"

# extraction of the source, in a session of its own
EXTRACT_DB=$PWD/$results/$source_variant/6_final.odb EXTRACT_TAG=before "${orfs[@]}" FLOW_VARIANT="$variant" run \
  RUN_SCRIPT="$PWD/flow/eco_extract.tcl" RUN_LOG_NAME_STEM=6_0_eco_extract_before
for corner in slow fast; do
  [ -s "$results/$variant/eco_before_$corner.spef" ] || { echo "eco_local: FAIL no $corner parasitics"; exit 1; }
done
ECO_SOURCE=$PWD/$results/$source_variant "${orfs[@]}" FLOW_VARIANT="$variant" run \
  RUN_SCRIPT="$PWD/flow/eco_local.tcl" RUN_LOG_NAME_STEM=6_0_eco_local
# The flow's run target hides the tool's exit status behind its log, so the
# database itself is the proof of a good run.
[ -f "$results/$variant/6_1_fill.odb" ] ||
  { echo "eco_local: FAIL flow/eco_local.tcl wrote no 6_1_fill.odb"; exit 1; }
"${orfs[@]}" FLOW_VARIANT="$variant" do-6_final.sdc do-6_report do-gds
[ -f "$results/$variant/6_final.odb" ] && [ -f "$results/$variant/6_final.gds" ] ||
  { echo "eco_local: FAIL no final database or GDS in $results/$variant"; exit 1; }
# the result against the same rules
EXTRACT_DB=$PWD/$results/$variant/6_final.odb EXTRACT_TAG=after "${orfs[@]}" FLOW_VARIANT="$variant" run \
  RUN_SCRIPT="$PWD/flow/eco_extract.tcl" RUN_LOG_NAME_STEM=6_0_eco_extract_after
echo "eco_local: wrote $results/$variant/6_final.odb and 6_final.gds"
