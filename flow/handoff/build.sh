#!/usr/bin/env bash
# Hawea-RSP hand-off views
set -euo pipefail
cd "$(dirname "$0")/../.."

if [ $# -ne 3 ]; then
  echo "usage: flow/handoff/build.sh SOURCE_DIR IHP_DIR HANDOFF_DIR" >&2
  exit 2
fi
source_dir=$1
ihp_dir=$2
out=$3
here=flow/handoff
corners="ss tt ff"
openroad=(timeout 1800 openroad -no_splash -no_init -threads 1 -exit)

for file in "$source_dir"/6_final.{odb,gds} "$ihp_dir"/1_2_yosys.v "$ihp_dir"/1_synth.odb; do
  [ -f "$file" ] || { echo "handoff: FAIL missing $file"; exit 1; }
done
command -v openroad >/dev/null || { echo "handoff: FAIL no openroad"; exit 1; }
[ -n "${PYTHON_EXE:-}" ] || { echo "handoff: FAIL PYTHON_EXE is not set"; exit 1; }
export HANDOFF_DIR=$out HANDOFF_DB=$source_dir/6_final.odb

rm -rf "$out"
mkdir -p "$out/work" "$out/logs"
echo "handoff: building from $source_dir into $out"

# run a step, two at a time
pids=()
start() {
  local log=$1
  shift
  "$@" >"$out/logs/$log.log" 2>&1 &
  pids+=("$!:$log")
  if [ ${#pids[@]} -ge 2 ]; then
    finish
  fi
}
finish() {
  local entry status=0
  for entry in "${pids[@]}"; do
    if ! wait "${entry%%:*}"; then
      echo "handoff: FAIL ${entry#*:}, see $out/logs/${entry#*:}.log"
      tail -5 "$out/logs/${entry#*:}.log"
      status=1
    else
      echo "handoff: ${entry#*:} done"
    fi
  done
  pids=()
  [ $status -eq 0 ] || exit 1
}

# copy the stream and the reference netlist
cp "$source_dir/6_final.gds" "$out/hawea_rsp.gds"
cp "$ihp_dir/1_2_yosys.v" "$out/hawea_rsp_ihp.v"
echo "Hawea-RSP hand-off views from $source_dir, written by make handoff (flow/handoff/build.sh)." >"$out/README"
"$PYTHON_EXE" $here/gds.py "$out/hawea_rsp.gds" "$out/README"

# extract each corner
for corner in $corners; do
  start extract_$corner env HANDOFF_CORNER=$corner "${openroad[@]}" $here/extract.tcl
done
finish
for corner in $corners; do
  [ -s "$out/hawea_rsp_$corner.spef" ] || { echo "handoff: FAIL no $corner parasitics"; exit 1; }
done

# abstract and power-aware netlist
start abstract "${openroad[@]}" $here/abstract.tcl

# constraints of each mode and corner
for mode in func shift; do
  for corner in $corners; do
    start sdc_${mode}_$corner env HANDOFF_KIT=sky130 HANDOFF_MODE=$mode HANDOFF_CORNER=$corner \
      HANDOFF_SPEF="$out/hawea_rsp_$corner.spef" "${openroad[@]}" $here/sdc.tcl
  done
  start sdc_ihp_$mode env HANDOFF_KIT=ihp HANDOFF_MODE=$mode HANDOFF_CORNER=slow_1p08V_125C \
    HANDOFF_DB="$ihp_dir/1_synth.odb" "${openroad[@]}" $here/sdc.tcl
done
finish

# write the derates into the libraries
ref=$PDK_ROOT/sky130A/libs.ref
declare -A kit_corner=([ss]=ss_100C_1v60 [tt]=tt_025C_1v80 [ff]=ff_n40C_1v95)
for corner in $corners; do
  for side in early late; do
    python3 $here/derate_lib.py "$out/hawea_rsp_func_$corner.sdc" $side "$out/work" \
      "$ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__${kit_corner[$corner]}.lib" "$ref"/sky130_sram_macros/lib/sky130_sram_*_TT_1p8V_25C.lib \
      >>"$out/logs/derate_lib.log" || { echo "handoff: FAIL derate_lib, see $out/logs/derate_lib.log"; exit 1; }
  done
done
echo "handoff: derates written into the $corners libraries"

# check that each constraint file stands alone
for sdc in "$out"/hawea_rsp_*.sdc; do
  if grep -n -E "^[[:space:]]*source |/(work|var|opt|tmp)/" "$sdc"; then
    echo "handoff: FAIL $sdc reads or names a file outside the hand-off"
    exit 1
  fi
done

# timing model of each corner
for corner in $corners; do
  start model_$corner env HANDOFF_CORNER=$corner HANDOFF_SPEF="$out/hawea_rsp_$corner.spef" \
    "${openroad[@]}" $here/model.tcl
done
finish

# name the generator of each model
for corner in $corners; do
  {
    echo "/* Hawea-RSP $corner timing model, written by make handoff (flow/handoff/model.tcl) */"
    cat "$out/work/hawea_rsp_$corner.lib"
  } >"$out/hawea_rsp_$corner.lib"
done

# note how the models are used
cat >>"$out/README" <<'EOF'
The timing models are of the functional mode (test_mode and scan_en low) and carry the block's own derates, so a top level must not derate them again.
They give the maximum clock-to-output of each output only, so output hold at the top level must be judged on the block's netlist, parasitics and SDC.
The SDC files give the port budgets as numbers from the mean clock arrival at each corner. The IHP files count from the ideal clock edge, since that netlist has no clock tree.
EOF

# list the views
echo "handoff: views in $out"
(cd "$out" && ls -l hawea_rsp* README | awk '{ printf "  %-28s %12d bytes\n", $9, $5 }')
cat "$out/README"
echo "handoff: done"
