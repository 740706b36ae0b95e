#!/bin/bash
# Port trace comparison of the IHP and sky130 netlists
set -u
here=$(cd "$(dirname "$0")" && pwd)
project=$(cd "$here/../.." && pwd)

fail() {
  echo "port_traces: FAIL $*"
  exit 1
}

# read the options
invert=""
if [ "${1:-}" = "--invert" ]; then
  invert="$2 $3"
  shift 3
fi
[ $# -eq 3 ] || fail "usage: run.sh [--invert port bit] ihp_netlist sky130_database_or_netlist work"
ihp_netlist=$(realpath -ms "$1")
sky130_input=$(realpath -ms "$2")
work=$(realpath -ms "$3")
seed=${PORT_TRACES_SEED:-1}
start_value=${PORT_TRACES_START:-0}
limit=${PORT_TRACES_TIMEOUT:-1500}
cd "$project"

# check the tools, the kit models and the inputs
tools="iverilog vvp python3"
case "$sky130_input" in
  *.odb) tools="$tools openroad" ;;
  *.v) ;;
  *) fail "$sky130_input is neither a database (.odb) nor a netlist (.v)" ;;
esac
for tool in $tools; do
  command -v $tool > /dev/null || fail "$tool is not installed"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
sky130_cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
sky130_srams=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog
ihp_cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
ihp_srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
for file in $sky130_cells/primitives.v $sky130_cells/sky130_fd_sc_hd.v $ihp_cells/sg13g2_udp.v \
    $ihp_cells/sg13g2_stdcell.v $ihp_srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    $ihp_srams/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v "$ihp_netlist" "$sky130_input" \
    tb/hawea_rsp_tb.sv tests/cases/workload_stream.hex; do
  [ -f "$file" ] || fail "missing $file"
done

rm -rf "$work"
mkdir -p "$work/ihp/models" "$work/sky130/models"

# copy the IHP netlist
cp "$ihp_netlist" "$work/ihp/hawea_rsp.v"
echo "port_traces: IHP netlist $ihp_netlist"

# write or copy the sky130 netlist
if [ "${sky130_input##*.}" = odb ]; then
  echo "port_traces: writing the sky130 netlist of $sky130_input"
  SCAN_SHIFT_DB=$sky130_input SCAN_SHIFT_NETLIST=$work/sky130/hawea_rsp.v SCAN_SHIFT_BREAK= \
    openroad -exit -no_init -threads 1 "$here/../scan_shift/netlist.tcl" > "$work/sky130/netlist.log" 2>&1 ||
    fail "the netlist writer stopped, see $work/sky130/netlist.log"
  grep "^scan_shift: " "$work/sky130/netlist.log" | sed 's/^scan_shift: /  /'
else
  cp "$sky130_input" "$work/sky130/hawea_rsp.v"
  echo "port_traces: sky130 netlist $sky130_input"
fi
[ -s "$work/sky130/hawea_rsp.v" ] || fail "no sky130 netlist in $work/sky130"

# invert one output bit of the sky130 netlist for the self-test
if [ -n "$invert" ]; then
  mv "$work/sky130/hawea_rsp.v" "$work/sky130/hawea_rsp_intact.v"
  "$here/invert_output.py" "$work/sky130/hawea_rsp_intact.v" "$work/sky130/hawea_rsp.v" $invert ||
    fail "cannot invert $invert"
fi

# copy the bench for Icarus
"$here/bench_copy.py" tb/hawea_rsp_tb.sv "$work/hawea_rsp_tb.sv" || fail "cannot copy the bench"

# copy the cell models with a 100 fs flop and latch output delay
# Both netlists have clock gates, and with zero delay a flop behind one takes
# the new values of the flops that feed it. The delay is far from every input
# change and sample of the bench, so it changes no sampled value. It must
# stay below 1 ps, because the bench checks the outputs 1 ps after a reset
# assertion, and the copies use a precision of 100 fs for it.
delay=0.0001
precision=100fs
"$here/../scan_shift/cell_models.py" "$sky130_cells/sky130_fd_sc_hd.v" "$work/sky130/models/sky130_fd_sc_hd.v" $delay \
  > /dev/null || fail "cannot copy the sky130 cell models"
sed -i "s|^\`timescale 1ns / 1ps\$|\`timescale 1ns / $precision|" "$work/sky130/models/sky130_fd_sc_hd.v"
grep -q "^\`timescale 1ns / 1ps" "$work/sky130/models/sky130_fd_sc_hd.v" && fail "cannot set the precision of the sky130 cell models"
echo "port_traces: sky130 cell models delay $(grep -c "assign #$delay buf_Q" "$work/sky130/models/sky130_fd_sc_hd.v") flop and latch outputs by $delay ns"
"$here/ihp_models.py" "$ihp_cells/sg13g2_stdcell.v" "$work/ihp/models/sg13g2_stdcell.v" $delay $precision ||
  fail "cannot copy the IHP cell models"
grep -q "^\`timescale 1ns/10ps" "$work/ihp/models/sg13g2_stdcell.v" && fail "cannot set the precision of the IHP cell models"

# copy the primitives with every flop and latch starting at one value
# From X, the cordic registers without a reset reach record 0 through logic
# that the gate models cannot resolve. The outputs do not depend on the
# power-up state, so any value that both netlists share is sound.
"$here/udp_start.py" "$sky130_cells/primitives.v" "$work/sky130/models/primitives.v" $start_value ||
  fail "cannot copy the sky130 primitives"
"$here/udp_start.py" "$ihp_cells/sg13g2_udp.v" "$work/ihp/models/sg13g2_udp.v" $start_value ||
  fail "cannot copy the IHP primitives"

# copy the sky130 SRAM models with mem declared ahead of its use and no access printout
sky130_models=""
for macro in $(grep -o '^ *sky130_sram_[a-z0-9_]*' "$work/sky130/hawea_rsp.v" | sort -u); do
  model=$work/sky130/models/$macro.v
  "$here/../xprop/sram_model.py" "$sky130_srams/$macro.v" "$model" > /dev/null || fail "cannot copy the model of $macro"
  sed -i 's/^\( *parameter VERBOSE = \)1 ;/\10 ;/' "$model"
  grep -q "^ *parameter VERBOSE = 0 ;" "$model" || fail "cannot quieten the model of $macro"
  sky130_models="$sky130_models $model"
done
[ -n "$sky130_models" ] || fail "the sky130 netlist has no SRAM"

# take the IHP SRAM models from the kit
ihp_models="$ihp_srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v $ihp_srams/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
for macro in $(grep -o '^ *RM_IHPSG13_[A-Za-z0-9_]*' "$work/ihp/hawea_rsp.v" | sort -u); do
  [ -f "$ihp_srams/$macro.v" ] || fail "no model of $macro"
  ihp_models="$ihp_models $ihp_srams/$macro.v"
done
echo "port_traces: SRAM models$(echo $sky130_models $ihp_models | xargs -n1 basename | grep -v core_behavioral |
  sed 's/\.v$//' | sed 's/^/ /' | tr -d '\n')"

# build both benches with zero-delay cells
echo "port_traces: building with $(iverilog -V 2>&1 | head -1 | cut -d' ' -f1-4)"
bench="$work/hawea_rsp_tb.sv $here/port_trace_monitor.sv"
iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY= -s hawea_rsp_tb -s port_trace_monitor -s port_trace_start -o "$work/sky130/bench.vvp" \
  "$work/sky130/models/primitives.v" "$work/sky130/models/sky130_fd_sc_hd.v" $sky130_models "$work/sky130/hawea_rsp.v" \
  $bench > "$work/sky130/build.log" 2>&1 || fail "the sky130 build stopped, see $work/sky130/build.log"
iverilog -g2012 -DFUNCTIONAL -s hawea_rsp_tb -s port_trace_monitor -s port_trace_start -o "$work/ihp/bench.vvp" \
  "$work/ihp/models/sg13g2_udp.v" "$work/ihp/models/sg13g2_stdcell.v" $ihp_models "$work/ihp/hawea_rsp.v" \
  $bench > "$work/ihp/build.log" 2>&1 || fail "the IHP build stopped, see $work/ihp/build.log"

# run the workload on both netlists at once
echo "port_traces: running test=workload seed=$seed from flops and latches at $start_value on both netlists, at most $limit s each"
for side in ihp sky130; do
  (
    start=$SECONDS
    timeout $limit vvp -n "$work/$side/bench.vvp" +test=workload +seed=$seed +trace="$work/$side/ports.trace" \
      > "$work/$side/run.log" 2>&1
    echo "$? $((SECONDS - start))" > "$work/$side/status"
  ) &
done
wait
for side in ihp sky130; do
  read status seconds < "$work/$side/status"
  echo "port_traces: $side run ended with status $status after $seconds s, $(grep -c '^[0-9]' "$work/$side/ports.trace" 2>/dev/null) cycles traced"
  [ "$status" = 0 ] || echo "port_traces: $side run stopped, see $work/$side/run.log"
  grep -E "^(FIGURE|BENCH|ERROR|run workload)" "$work/$side/run.log" | head -5 | sed 's/^/  /'
done

# compare the traces cycle for cycle
python3 "$here/compare.py" tests/cases/workload_stream.hex \
  --run IHP "$work/ihp/ports.trace" "$work/ihp/run.log" \
  --run sky130 "$work/sky130/ports.trace" "$work/sky130/run.log"
result=$?
for side in ihp sky130; do
  read status seconds < "$work/$side/status"
  [ "$status" = 0 ] || result=1
done
[ $result = 0 ] || fail "see the lines above and $work"
echo "port_traces: PASS, the IHP netlist $ihp_netlist and the sky130 netlist of $sky130_input match at every port"
