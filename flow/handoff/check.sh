#!/usr/bin/env bash
# Hawea-RSP integrator's check of the hand-off views
set -uo pipefail
cd "$(dirname "$0")/../.."

corners="ss tt ff"
lib_dir=""
while [ $# -gt 2 ]; do
  case $1 in
    --corners) corners=$2; shift 2 ;;
    --lib-dir) lib_dir=$2; shift 2 ;;
    *) break ;;
  esac
done
if [ $# -ne 2 ]; then
  echo "usage: flow/handoff/check.sh [--corners LIST] [--lib-dir DIR] HANDOFF_DIR WORK" >&2
  exit 2
fi
export HANDOFF_DIR=$1
work=$2
lib_dir=${lib_dir:-$HANDOFF_DIR}
here=flow/handoff
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
mkdir -p "$work"

for tool in openroad sta python3; do
  command -v $tool >/dev/null || { echo "handoff check: FAIL no $tool"; exit 1; }
done
for file in "$HANDOFF_DIR/hawea_rsp.v" "$HANDOFF_DIR/hawea_rsp.lef" tests/cases/handoff_top.v; do
  [ -f "$file" ] || { echo "handoff check: FAIL missing $file"; exit 1; }
done

# time the block and the top at each corner
status=0
for corner in $corners; do
  sdc=$HANDOFF_DIR/hawea_rsp_func_$corner.sdc
  lib=$lib_dir/hawea_rsp_$corner.lib
  for file in "$sdc" "$lib" "$HANDOFF_DIR/hawea_rsp_$corner.spef"; do
    [ -f "$file" ] || { echo "handoff check: FAIL missing $file"; exit 1; }
  done
  echo "handoff check: timing the block and the top at $corner"
  export HANDOFF_CORNER=$corner HANDOFF_MODE=func HANDOFF_SDC=$sdc
  HANDOFF_SIDE=block HANDOFF_REPORT=$work/block_$corner.txt \
    timeout 1800 sta -no_splash -exit $here/ports.tcl >"$work/block_$corner.log" 2>&1 &
  block=$!
  HANDOFF_SIDE=top HANDOFF_REPORT=$work/top_$corner.txt HANDOFF_LIB=$lib HANDOFF_TOP=tests/cases/handoff_top.v \
    timeout 600 openroad -no_splash -no_init -threads 1 -exit $here/ports.tcl >"$work/top_$corner.log" 2>&1
  top_status=$?
  wait $block
  block_status=$?

  # judge the sessions, then the figures
  for side in block top; do
    log=$work/${side}_$corner.log
    eval "side_status=\$${side}_status"
    if [ "$side_status" != 0 ] || ! grep -q "^handoff ports: done" "$log"; then
      echo "handoff check: FAIL the $side session at $corner stopped, see $log"
      tail -3 "$log"
      status=1
    fi
    # Only the block's internal names, which the top lacks, may be warned of.
    unexpected=$(grep -E "^(Warning|Error|\[WARNING|\[ERROR)" "$log" |
      grep -v -E "(Warning 349: |WARNING STA-0349\] )(.*line [0-9]+, )?instance '[^']*' not found\.$" |
      grep -v -E "(Warning 363: |WARNING STA-0363\] )(.*line [0-9]+, )?pin '[^']*' not found\.$" |
      grep -v -E "(Warning 47[13]: |WARNING STA-047[13]\] )(.*line [0-9]+, )?no valid objects specified for -(from|to)\.$" || true)
    if [ -n "$unexpected" ]; then
      echo "handoff check: FAIL the $side session at $corner warned:"
      echo "$unexpected" | head -5
      status=1
    fi
  done
  if [ $status -eq 0 ]; then
    python3 $here/compare.py "func $corner" "$work/block_$corner.txt" "$work/top_$corner.txt" || status=1
  fi
done

if [ $status -eq 0 ]; then
  echo "handoff check: passed at $corners"
else
  echo "handoff check: failed"
fi
exit $status
