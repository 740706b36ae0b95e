#!/bin/sh
# Clock tree report at every corner

set -u
damage=""
if [ "${1:-}" = "--damage" ]; then
  damage=$(realpath "$2")
  shift 2
fi
if [ $# -ne 3 ]; then
  echo "usage: run.sh [--damage TCL] DB SDC WORK" >&2
  exit 2
fi
db=$(realpath "$1")
sdc=$(realpath "$2")
work=$3
here=$(dirname "$(realpath "$0")")
mkdir -p "$work"

for file in "$db" "$sdc" "$here/clock_report.tcl" ${damage:+"$damage"}; do
  [ -f "$file" ] || { echo "clock_report: FAIL missing $file"; exit 1; }
done
command -v openroad >/dev/null || { echo "clock_report: FAIL no openroad"; exit 1; }
export VIEWS_DIR=${VIEWS_DIR:-$(realpath "$here/../../build/flow/views")}
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export CLOCK_DB=$db CLOCK_SDC=$sdc CLOCK_DAMAGE=$damage

# run the corners side by side
for corner in slow fast typical; do
  echo "clock_report: starting the $corner corner"
  CLOCK_CORNER=$corner timeout 1200 openroad -no_init -no_splash -threads 1 -exit \
    "$here/clock_report.tcl" > "$work/$corner.log" 2>&1 &
done
wait

status=0
for corner in slow fast typical; do
  if ! grep -q "clock_report: $corner done" "$work/$corner.log"; then
    echo "clock_report: FAIL the $corner corner did not finish, see $work/$corner.log"
    tail -5 "$work/$corner.log"
    status=1
  fi
done
grep -h -A1000 '^corner ' "$work/slow.log" "$work/fast.log" "$work/typical.log" | grep -v 'clock_report:'
if grep -q '^FAIL' "$work"/*.log; then
  status=1
fi
[ $status -eq 0 ] && echo "clock_report: passed" || echo "clock_report: failed"
exit $status
