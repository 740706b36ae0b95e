#!/usr/bin/env bash
# Hawea-RSP floorplan check runner
#
# usage: check_floorplan.sh [VARIANT [STAGE [MUTATION]]]
# Checks build/flow's placed database of STAGE (default 3_place) against the
# floorplan plan and the scan targets. MUTATION is a Tcl file applied to the
# database first, for the check's own failure test.
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
variant=${1:-base}
stage=${2:-3_place}
mutation=${3:-}
work=$root/build/flow
results=$work/results/sky130hd/hawea_rsp/$variant
reports=$work/reports/sky130hd/hawea_rsp/$variant

if [ ! -f "$results/$stage.odb" ]; then
  echo "check_floorplan: FAIL no database at $results/$stage.odb"
  exit 1
fi
if [ -n "$mutation" ] && [ ! -f "$mutation" ]; then
  echo "check_floorplan: FAIL no mutation file $mutation"
  exit 1
fi

echo "check_floorplan: $variant $stage${mutation:+ with $(basename "$mutation")}"
CHECK_DB=$results/$stage.odb \
CHECK_AREA_REPORT=$reports/scan_area.txt \
CHECK_MUTATION=${mutation:+$(realpath "$mutation")} \
  make --no-print-directory -s -f "${FLOW_HOME:-/opt/orfs/flow}/Makefile" \
    DESIGN_CONFIG="$root/flow/config.mk" WORK_HOME="$work" FLOW_VARIANT="$variant" \
    run RUN_SCRIPT="$root/scripts/check_floorplan.tcl" RUN_LOG_NAME_STEM=check_floorplan \
  | grep --line-buffered "check_floorplan:\|ERROR\|Error"
