# Scan shift simulation of the placed design

FLOW_VARIANT ?= base
SCAN_SHIFT_CPUS ?= 12-14
SCAN_SHIFT_WORK := build/scan_shift
SCAN_DB ?= build/flow/results/sky130hd/hawea_rsp/$(FLOW_VARIANT)/3_place.odb
SCAN_SHIFT_BREAK := 3

# The chain report is read from the reports folder beside SCAN_DB unless
# SCAN_CHAINS names it.
SCAN_CHAINS ?=

.PHONY: scan-shift scan-shift-selftest

# shift a pattern through every chain of SCAN_DB
scan-shift:
	taskset -c $(SCAN_SHIFT_CPUS) scripts/scan_shift/run.sh $(SCAN_DB) $(SCAN_SHIFT_WORK)/run $(SCAN_CHAINS)

# see the check fail on a netlist with two scan inputs of one chain swapped
scan-shift-selftest:
	@mkdir -p $(SCAN_SHIFT_WORK)
	@echo "scan-shift-selftest: running the check with chain $(SCAN_SHIFT_BREAK) broken, which must fail"
	@if taskset -c $(SCAN_SHIFT_CPUS) scripts/scan_shift/run.sh --break $(SCAN_SHIFT_BREAK) $(SCAN_DB) \
	    $(SCAN_SHIFT_WORK)/selftest $(SCAN_CHAINS) > $(SCAN_SHIFT_WORK)/selftest.log 2>&1; then \
	  cat $(SCAN_SHIFT_WORK)/selftest.log; \
	  echo "scan-shift-selftest: FAIL the check passed a broken chain $(SCAN_SHIFT_BREAK)"; exit 1; \
	fi
	@cat $(SCAN_SHIFT_WORK)/selftest.log
	@grep -q "chain $(SCAN_SHIFT_BREAK) FAIL" $(SCAN_SHIFT_WORK)/selftest.log || \
	  { echo "scan-shift-selftest: FAIL the check stopped without naming chain $(SCAN_SHIFT_BREAK)"; exit 1; }
	@if grep "chain [0-9] FAIL" $(SCAN_SHIFT_WORK)/selftest.log | grep -qv "chain $(SCAN_SHIFT_BREAK) FAIL"; then \
	  echo "scan-shift-selftest: FAIL the check also rejected chains that were not broken"; exit 1; \
	fi
	@echo "scan-shift-selftest: passed, the check rejected the broken chain $(SCAN_SHIFT_BREAK)"
