#!/bin/bash
# Scan shift simulation of hawea_rsp
set -u
here=$(cd "$(dirname "$0")" && pwd)

fail() {
  echo "scan_shift: FAIL $*"
  exit 1
}

# read the options
broken=""
if [ "${1:-}" = "--break" ]; then
  broken=$2
  shift 2
fi
[ $# -ge 2 ] || fail "usage: run.sh [--break chain] database work [chain report]"
database=$1
work=$2
report=${3:-$(dirname "${database/\/results\//\/reports\/}")/scan_chains.txt}
margin=256

# check the tools, the kit models and the inputs
for tool in openroad iverilog vvp python3; do
  command -v $tool > /dev/null || fail "$tool is not installed"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
srams=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog
for file in $cells/primitives.v $cells/sky130_fd_sc_hd.v "$database" "$report"; do
  [ -f "$file" ] || fail "missing $file"
done

# read the chain lengths from the stitching report
lengths=$(sed -n 's/^chain \([0-9]*\): \([0-9]*\) flops.*/+length\1=\2/p' "$report")
[ $(echo $lengths | wc -w) -eq 8 ] || fail "$report does not list eight chains"
longest=$(echo $lengths | tr ' ' '\n' | cut -d= -f2 | sort -n | tail -1)
cycles=$((longest + margin))
echo "scan_shift: chains of $(echo $lengths | tr ' ' '\n' | cut -d= -f2 | sort -un | tr '\n' ' ')flops in $report"

rm -rf "$work"
mkdir -p "$work/models"

# write the netlist of the database
if [ -z "$broken" ]; then
  script=$here/netlist.tcl
else
  script=$here/break_chain.tcl
fi
echo "scan_shift: writing the netlist of $database"
SCAN_SHIFT_DB=$database SCAN_SHIFT_NETLIST=$work/hawea_rsp.v SCAN_SHIFT_BREAK=$broken \
  openroad -exit -no_init -threads 1 "$script" > "$work/netlist.log" 2>&1 || fail "the netlist writer stopped, see $work/netlist.log"
grep "^scan_shift: " "$work/netlist.log" | sed 's/^scan_shift: /  /'
[ -s "$work/hawea_rsp.v" ] || fail "no netlist in $work"

# copy the cell models with a 1 ns flop and latch output delay
"$here/cell_models.py" "$cells/sky130_fd_sc_hd.v" "$work/models/sky130_fd_sc_hd.v" 1 ||
  fail "cannot copy the cell models"

# copy the SRAM models with mem declared ahead of its first use
models=""
for macro in $(grep -o '^ *sky130_sram_[a-z0-9_]*' "$work/hawea_rsp.v" | sort -u); do
  "$here/../xprop/sram_model.py" "$srams/$macro.v" "$work/models/$macro.v" > /dev/null ||
    fail "cannot copy the model of $macro"
  models="$models $work/models/$macro.v"
done
echo "scan_shift: SRAM models$(echo $models | xargs -n1 basename | sed 's/\.v$//' | sed 's/^/ /' | tr -d '\n')"

# build with zero-delay logic
echo "scan_shift: building with $(iverilog -V 2>&1 | head -1 | cut -d' ' -f1-4)"
iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY= -s scan_shift_tb -o "$work/scan_shift.vvp" \
  "$cells/primitives.v" "$work/models/sky130_fd_sc_hd.v" $models "$work/hawea_rsp.v" "$here/scan_shift_tb.sv" \
  > "$work/build.log" 2>&1 || fail "the build stopped, see $work/build.log"

# shift the longest chain plus the margin
# The SRAM models print every access, so only the testbench's own lines are shown.
echo "scan_shift: shifting $cycles cycles"
timeout 1200 vvp -n "$work/scan_shift.vvp" $lengths +cycles=$cycles > "$work/run.log" 2>&1
status=$?
grep "^scan_shift_tb: " "$work/run.log" | sed 's/^scan_shift_tb: /  /'
[ $status -eq 0 ] || fail "the simulation stopped with status $status, see $work/run.log"
failing=$(sed -n 's/^scan_shift_tb: chain \([0-9]*\) FAIL.*/\1/p' "$work/run.log" | tr '\n' ' ' | sed 's/ $//')
grep -q "^scan_shift_tb: PASS" "$work/run.log" || fail "chains that do not shift: ${failing:-none named}, see $work/run.log"
echo "scan_shift: PASS, the eight chains of $database shift"
