#!/bin/bash
# Reset state simulation of hawea_rsp
set -u
here=$(cd "$(dirname "$0")" && pwd)
project=$(cd "$here/../.." && pwd)

# take the folder of design.json and the work folder from the arguments
root=$(cd "${1:-$project}" && pwd)
work=${2:-$project/build/xprop/run}

fail() {
  echo "xprop: FAIL: $*"
  exit 1
}

# check the tools and the kit models
for tool in iverilog vvp python3; do
  command -v $tool > /dev/null || fail "$tool is not installed"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
srams=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog
for model in $cells/primitives.v $cells/sky130_fd_sc_hd.v; do
  [ -f "$model" ] || fail "missing kit model $model"
done
macros=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["macros"]))' "$root/design.json") ||
  fail "cannot read the macros of $root/design.json"

# list the RTL in the order of design.json
files=$("$project/flow/design_files.py" "$root/design.json" files) || fail "cannot read the file list of $root/design.json"
sources=""
for file in $files; do
  sources="$sources $root/$file"
done
echo "xprop: $(echo $files | wc -w) RTL files from $root/design.json"

rm -rf "$work"
mkdir -p "$work/models"

# copy the SRAM models with mem declared ahead of its first use
# The kit's models declare mem after the always blocks that read it, which
# Icarus rejects. The copies move that one line and change nothing else.
models=""
for macro in $macros; do
  "$here/sram_model.py" "$srams/$macro.v" "$work/models/$macro.v" || fail "cannot copy the model of $macro"
  models="$models $work/models/$macro.v"
done

# build with true X in every variable
# The cell models come first, so that their timescale also holds for the
# RTL and the SRAM models. Cells have no delay, as in the bench.
echo "xprop: building with $(iverilog -V 2>&1 | head -1 | cut -d' ' -f1-4)"
iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY= -s xprop_tb -o "$work/xprop.vvp" \
  "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" $models $sources "$here/xprop_tb.sv" > "$work/build.log" 2>&1 ||
  fail "the build stopped, see $work/build.log"

# run once from the all-X start
echo "xprop: running"
timeout 300 vvp -n "$work/xprop.vvp" > "$work/run.log" 2>&1 || fail "the run stopped, see $work/run.log"
grep "^xprop_tb: " "$work/run.log" | sed 's/^/  /'
grep -q "^xprop_tb: run passed" "$work/run.log" || fail "the run found errors, see $work/run.log"
echo "xprop: PASS, every control output of hawea_rsp is 0 or 1 after reset"
