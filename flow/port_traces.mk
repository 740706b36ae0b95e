# Port trace comparison of the IHP and sky130 netlists

FLOW_VARIANT ?= base
PORT_TRACES_CPUS ?= 12-14
PORT_TRACES_START ?= 0
PORT_TRACES_WORK := build/port_traces
PORT_TRACES_IHP ?= build/ihp/results/ihp-sg13g2/hawea_rsp/base/1_2_yosys.v
PORT_TRACES_DB ?= build/flow/results/sky130hd/hawea_rsp/$(FLOW_VARIANT)/6_final.odb
PORT_TRACES_INVERT := out_data 5

.PHONY: port-traces port-traces-selftest

# compare every port of both netlists in every clk_core cycle of the workload
port-traces:
	PORT_TRACES_START=$(PORT_TRACES_START) taskset -c $(PORT_TRACES_CPUS) scripts/port_traces/run.sh $(PORT_TRACES_IHP) $(PORT_TRACES_DB) \
	  $(PORT_TRACES_WORK)/run

# see the comparison fail on a sky130 netlist with one output bit inverted
port-traces-selftest:
	@mkdir -p $(PORT_TRACES_WORK)
	@echo "port-traces-selftest: comparing against a sky130 netlist with $(PORT_TRACES_INVERT) inverted, which must fail"
	@if PORT_TRACES_START=$(PORT_TRACES_START) taskset -c $(PORT_TRACES_CPUS) scripts/port_traces/run.sh --invert $(PORT_TRACES_INVERT) $(PORT_TRACES_IHP) \
	    $(PORT_TRACES_DB) $(PORT_TRACES_WORK)/selftest > $(PORT_TRACES_WORK)/selftest.log 2>&1; then \
	  cat $(PORT_TRACES_WORK)/selftest.log; \
	  echo "port-traces-selftest: FAIL the comparison passed an inverted $(PORT_TRACES_INVERT)"; exit 1; \
	fi
	@cat $(PORT_TRACES_WORK)/selftest.log
	@grep -q "first difference in cycle [0-9]*, port $(word 1,$(PORT_TRACES_INVERT)), bits $(word 2,$(PORT_TRACES_INVERT))$$" \
	    $(PORT_TRACES_WORK)/selftest.log || \
	  { echo "port-traces-selftest: FAIL the comparison stopped without naming $(PORT_TRACES_INVERT)"; exit 1; }
	@echo "port-traces-selftest: passed, the comparison named the inverted $(PORT_TRACES_INVERT)"
