#!/usr/bin/env bash
# Hawea-RSP sign-off sequence
set -u
cd "$(dirname "$0")/.."

log=build/signoff-steps
rm -rf "$log"
mkdir -p "$log"
# the layout to judge: the local ECO's variant of the flow's (make signoff)
variant=${SIGNOFF_VARIANT:-${FLOW_VARIANT:-base}_eco_local}
final=build/flow/results/sky130hd/hawea_rsp/$variant/6_final.odb
echo "signoff: judging $final"

# run one step, keep its log and its verdict
run_step() {
  local name=$1
  shift
  echo "signoff: $name started $(date -u +%H:%M:%S)"
  if "$@" > "$log/$name.log" 2>&1; then
    echo "PASS" > "$log/$name.status"
    echo "signoff: $name passed $(date -u +%H:%M:%S)"
  else
    echo "FAIL" > "$log/$name.status"
    echo "signoff: $name FAILED, last lines of $log/$name.log:"
    tail -n 25 "$log/$name.log"
  fi
  grep -h "^SIGNOFF " "$log/$name.log" | tail -n 1
}

# sky130 block, every check in both modes at every corner; with
# SIGNOFF_RECORD=1 the run writes its figures into runs/signoff.csv, and
# with SIGNOFF_RELEASE=1 it applies the release bars
block() {
  local record=()
  if [ "${SIGNOFF_RECORD:-0}" = 1 ]; then
    record=(--record)
  fi
  if [ "${SIGNOFF_RELEASE:-0}" = 1 ]; then
    record+=(--release)
  fi
  run_step hawea_rsp taskset -c 0-7 signoff run signoff/hawea_rsp.toml -j 8 \
    -D variant="$variant" --out build/signoff/hawea_rsp "${record[@]}"
}

# IHP reference netlist: the whole run, the early run and the setup check
reference() {
  run_step hawea_rsp_ihp taskset -c 8-11 signoff run signoff/hawea_rsp_ihp.toml -j 4 \
    --out build/signoff/hawea_rsp_ihp
  run_step ihp-early make --no-print-directory ihp-early
  run_step ihp-sta make --no-print-directory ihp-sta
  run_step ihp-sta-fails make --no-print-directory ihp-sta-fails
}

# own scripts on the final layout, each with its failure test
own() {
  run_step floorplan scripts/check_floorplan.sh "$variant" 6_final
  run_step floorplan-selftest make --no-print-directory test_check_floorplan
  run_step clocks make --no-print-directory clock-report CLOCK_DB="$final" CLOCK_SPEF_DIR=build/handoff
  run_step clocks-selftest make --no-print-directory clock-report-selftest CLOCK_DB="$final" \
    CLOCK_SPEF_DIR=build/handoff
  run_step scan-shift make --no-print-directory scan-shift SCAN_DB="$final" SCAN_SHIFT_CPUS=12-14
  run_step scan-shift-selftest make --no-print-directory scan-shift-selftest SCAN_DB="$final" \
    SCAN_SHIFT_CPUS=12-14
  run_step xprop make --no-print-directory xprop XPROP_CPUS=12-14
  run_step xprop-selftest make --no-print-directory xprop-selftest XPROP_CPUS=12-14
  run_step port-traces make --no-print-directory port-traces PORT_TRACES_DB="$final"
  run_step port-traces-selftest make --no-print-directory port-traces-selftest PORT_TRACES_DB="$final"
  run_step csa-equiv make --no-print-directory csa-equiv CSA_CPUS=12-14
  run_step csa-equiv-selftest make --no-print-directory csa-equiv-selftest CSA_CPUS=12-14
  run_step handoff-check make --no-print-directory handoff-check
  run_step handoff-check-selftest make --no-print-directory handoff-check-selftest
}

if [ ! -f "$final" ]; then
  echo "signoff: FAIL $final was not built"
  exit 1
fi

# hand-off views first, since sign-off compares the committed ones with them
run_step ihp-synth make --no-print-directory ihp-synth
run_step handoff make --no-print-directory handoff HANDOFF_CPUS=8-14
block &
block_job=$!
reference &
reference_job=$!
own
wait "$block_job" "$reference_job"

# count the verdicts, a missing one as a failure
passed=0
failed=0
for status in "$log"/*.status; do
  name=$(basename "$status" .status)
  if [ "$(cat "$status")" = PASS ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    echo "signoff: failed step $name"
  fi
done
expected=21
if [ $((passed + failed)) -ne "$expected" ]; then
  echo "signoff: FAIL $((passed + failed)) steps gave a verdict, $expected expected"
  failed=$((failed + 1))
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
