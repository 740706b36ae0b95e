#!/usr/bin/env bash
# Hawea-RSP ECO stage: runs flow/eco.tcl on the routed block of one flow
# variant and writes the result, with its final report and GDS, into the
# variant NAME_eco.
#
# usage: flow/eco.sh VARIANT
# Environment: ECO_* settings (see the Makefile), FLOW_CPUS, NUM_CORES.
set -euo pipefail
cd "$(dirname "$0")/.."

variant=$1
eco=${variant}_eco
results=build/flow/results/sky130hd/hawea_rsp
reports=build/flow/reports/sky130hd/hawea_rsp
cpus=${FLOW_CPUS:-0-7}
cores=${NUM_CORES:-8}
orfs=(taskset -c "$cpus" make --no-print-directory -f "${FLOW_HOME:-/opt/orfs/flow}/Makefile"
  DESIGN_CONFIG="$PWD/flow/config.mk" WORK_HOME="$PWD/build/flow" NUM_CORES="$cores")

for file in 6_final.odb 6_final.sdc 5_route.sdc 1_2_yosys.v 1_2_yosys.sdc; do
  [ -f "$results/$variant/$file" ] || { echo "eco: FAIL missing $results/$variant/$file"; exit 1; }
done

rm -rf "$results/$eco" "$reports/$eco" "build/flow/logs/sky130hd/hawea_rsp/$eco"
mkdir -p "$results/$eco" "$reports/$eco"
# The netlist of synthesis and the scan reports stay those of the source
# variant; sign-off and the scan shift read them from this variant's folders.
cp "$results/$variant/1_2_yosys.v" "$results/$variant/1_2_yosys.sdc" "$results/$variant/5_route.sdc" \
  "$results/$eco/"
cp "$reports/$variant"/scan_*.txt "$reports/$eco/"

# extraction of the source, in a session of its own
EXTRACT_DB=$PWD/$results/$variant/6_final.odb EXTRACT_TAG=before "${orfs[@]}" FLOW_VARIANT="$eco" run \
  RUN_SCRIPT="$PWD/flow/eco_extract.tcl" RUN_LOG_NAME_STEM=6_0_eco_extract_before
for corner in slow fast; do
  [ -s "$results/$eco/eco_before_$corner.spef" ] || { echo "eco: FAIL no $corner parasitics"; exit 1; }
done
ECO_SOURCE=$PWD/$results/$variant "${orfs[@]}" FLOW_VARIANT="$eco" run \
  RUN_SCRIPT="$PWD/flow/eco.tcl" RUN_LOG_NAME_STEM=6_0_eco
# The flow's run target hides the tool's exit status behind its log, so the
# database itself is the proof of a good run.
[ -f "$results/$eco/6_1_fill.odb" ] || { echo "eco: FAIL flow/eco.tcl wrote no 6_1_fill.odb"; exit 1; }
"${orfs[@]}" FLOW_VARIANT="$eco" do-6_final.sdc do-6_report do-gds
[ -f "$results/$eco/6_final.odb" ] && [ -f "$results/$eco/6_final.gds" ] ||
  { echo "eco: FAIL no final database or GDS in $results/$eco"; exit 1; }
# the result against the same rules
EXTRACT_DB=$PWD/$results/$eco/6_final.odb EXTRACT_TAG=after "${orfs[@]}" FLOW_VARIANT="$eco" run \
  RUN_SCRIPT="$PWD/flow/eco_extract.tcl" RUN_LOG_NAME_STEM=6_0_eco_extract_after
echo "eco: wrote $results/$eco/6_final.odb and 6_final.gds"
