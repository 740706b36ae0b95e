#!/usr/bin/env bash
# Hawea-RSP check sequence for every landing
set -u
cd "$(dirname "$0")/.."

log=build/ci
rm -rf "$log"
mkdir -p "$log"
placed=build/flow/results/sky130hd/hawea_rsp/base/3_place.odb

# run one step, keep its log and its verdict
run_step() {
  local name=$1
  shift
  echo "ci: $name started"
  if "$@" > "$log/$name.log" 2>&1; then
    echo "PASS" > "$log/$name.status"
    echo "ci: $name passed"
  else
    echo "FAIL" > "$log/$name.status"
    echo "ci: $name FAILED, last lines of $log/$name.log:"
    tail -n 25 "$log/$name.log"
  fi
}

# RTL checks and the IHP netlist run beside the placement
rtl_checks() {
  run_step rtl taskset -c 12-14 signoff run signoff/hawea_rsp.toml -j 3 \
    --only lock,design,bench,mutants,coverage --out build/ci/signoff-rtl
  run_step xprop make --no-print-directory xprop XPROP_CPUS=12-14
  run_step xprop-selftest make --no-print-directory xprop-selftest XPROP_CPUS=12-14
  run_step csa-equiv-selftest make --no-print-directory csa-equiv-selftest CSA_CPUS=12-14
}

ihp_checks() {
  run_step ihp-sta make --no-print-directory ihp-sta
  run_step ihp-sta-fails make --no-print-directory ihp-sta-fails
  run_step ihp-early make --no-print-directory ihp-early
}

rtl_checks &
rtl_job=$!
ihp_checks &
ihp_job=$!

# sky130 flow through placement, then its checks
run_step place make --no-print-directory place
run_step place-selftest make --no-print-directory test_check_place
if [ -f "$placed" ]; then
  run_step early taskset -c 0-7 signoff run signoff/hawea_rsp.toml -j 8 \
    --early "$placed" --out build/ci/signoff-early
else
  echo "FAIL" > "$log/early.status"
  echo "ci: early FAILED, $placed was not built"
fi
run_step floorplan make --no-print-directory check_floorplan
run_step floorplan-selftest make --no-print-directory test_check_floorplan
run_step scan-shift make --no-print-directory scan-shift SCAN_SHIFT_CPUS=0-3
run_step scan-shift-selftest make --no-print-directory scan-shift-selftest SCAN_SHIFT_CPUS=0-3

# the plan's cell table must be the one that this synthesis gives
run_step cell-table sh -c 'make --no-print-directory cell-table CELL_TABLE_CPUS=0-3 \
  CELL_TABLE_OUT=build/ci/cell_table.rst && cmp build/ci/cell_table.rst doc/cell_table.rst'
run_step cell-table-selftest make --no-print-directory cell-table-selftest CELL_TABLE_CPUS=0-3

wait "$rtl_job" "$ihp_job"

# count the verdicts, a missing one as a failure
passed=0
failed=0
for name in rtl xprop xprop-selftest csa-equiv-selftest ihp-sta ihp-sta-fails ihp-early \
    place place-selftest early floorplan floorplan-selftest scan-shift scan-shift-selftest \
    cell-table cell-table-selftest; do
  if [ "$(cat "$log/$name.status" 2>/dev/null)" = PASS ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    echo "ci: failed step $name"
  fi
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
