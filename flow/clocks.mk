# Clock tree report on the built tree

CLOCK_REPORT_CPUS ?= 8-11
CLOCK_REPORT_WORK := build/cts/clock_report
CLOCK_DB ?= build/flow/results/sky130hd/hawea_rsp/$(FLOW_VARIANT)/4_cts.odb
CLOCK_SDC ?= $(basename $(CLOCK_DB)).sdc
# the layout's extraction per corner (hawea_rsp_ss.spef and so on); empty
# for the placement estimate
CLOCK_SPEF_DIR ?=
export CLOCK_SPEF_DIR
CLOCK_DAMAGE := tests/cases/clock_sram_on_root.tcl
CLOCK_DAMAGED_PIN := u_ring/g_bank\[0\].u_bank/u_macro/clk1

.PHONY: clock-report clock-report-selftest

# insertion delay, skew, port-register spread and slew at every corner
clock-report:
	taskset -c $(CLOCK_REPORT_CPUS) scripts/clock_report/run.sh $(CLOCK_DB) $(CLOCK_SDC) $(CLOCK_REPORT_WORK)/run

# see the report fail on bank 0 clocked from the port
clock-report-selftest:
	@mkdir -p $(CLOCK_REPORT_WORK)
	@echo "clock-report-selftest: running the report with bank 0 clk1 on the port net, which must fail"
	@if taskset -c $(CLOCK_REPORT_CPUS) scripts/clock_report/run.sh --damage $(CLOCK_DAMAGE) $(CLOCK_DB) $(CLOCK_SDC) \
	    $(CLOCK_REPORT_WORK)/selftest > $(CLOCK_REPORT_WORK)/selftest.log 2>&1; then \
	  cat $(CLOCK_REPORT_WORK)/selftest.log; \
	  echo "clock-report-selftest: FAIL the report passed the damaged tree"; exit 1; \
	fi
	@cat $(CLOCK_REPORT_WORK)/selftest.log
	@grep -qF "FAIL slow $(CLOCK_DAMAGED_PIN):" $(CLOCK_REPORT_WORK)/selftest/slow.log || \
	  { echo "clock-report-selftest: FAIL the report did not name $(CLOCK_DAMAGED_PIN)"; exit 1; }
	@echo "clock-report-selftest: passed, the report rejected $(CLOCK_DAMAGED_PIN)"
