#!/usr/bin/env bash
# Synthesized netlist as the final database
set -euo pipefail

# Run from the project root. Every path stays relative, so that a fault's
# copy never writes through an absolute path into the real build.
flow_home=${FLOW_HOME:-/opt/orfs/flow}
variant=fault_synth
final=${1:-build/flow/results/sky130hd/hawea_rsp/base/6_final.odb}
export TMPDIR=/tmp

# check the working folder and refuse a database path that could leave it
[ -f flow/config.mk ] || { echo "synth_db: FAIL run this from the project root"; exit 1; }
case $final in
  /* | *..* | "")
    echo "synth_db: FAIL the database path '$final' must be relative, inside the project"
    exit 1
    ;;
esac

# synthesize the RTL with the flow's settings, into a variant of its own
echo "synth_db: synthesizing into the variant $variant"
start=$SECONDS
orfs="make --no-print-directory -f $flow_home/Makefile DESIGN_CONFIG=flow/config.mk WORK_HOME=build/flow FLOW_VARIANT=$variant"
mkdir -p build/flow
$orfs clean_synth > /dev/null
$orfs synth > build/flow/synth_db.log 2>&1 || {
  tail -20 build/flow/synth_db.log
  echo "synth_db: FAIL synthesis stopped, see build/flow/synth_db.log"
  exit 1
}
echo "synth_db: synthesis done in $((SECONDS - start)) s"

# put the linked netlist where sign-off reads the final database
linked=build/flow/results/sky130hd/hawea_rsp/$variant/1_synth.odb
[ -s "$linked" ] || { echo "synth_db: FAIL no database at $linked"; exit 1; }
# Remove the old file first, so that a link into the real build is replaced
# and never written through.
mkdir -p "$(dirname "$final")"
rm -f "$final"
cp "$linked" "$final"
echo "synth_db: wrote $final"
