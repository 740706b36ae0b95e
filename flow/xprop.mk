# Reset state simulation of the top

XPROP_CPUS ?= 0-3
XPROP_WORK := build/xprop
XPROP_CASE := tests/cases/xprop_out_valid_no_reset.patch

.PHONY: xprop xprop-selftest

# simulate hawea_rsp through both resets and check its outputs
xprop:
	taskset -c $(XPROP_CPUS) scripts/xprop/run.sh . $(XPROP_WORK)/run

# see the check fail on a copy of the RTL whose out_valid flop has no reset
xprop-selftest:
	@rm -rf $(XPROP_WORK)/selftest
	@mkdir -p $(XPROP_WORK)/selftest
	@cp -r design.json rtl $(XPROP_WORK)/selftest/
	@patch -s -d $(XPROP_WORK)/selftest -p1 < $(XPROP_CASE) || \
	  { echo "xprop-selftest: FAIL $(XPROP_CASE) no longer applies"; exit 1; }
	@echo "xprop-selftest: running the check on $(XPROP_WORK)/selftest, which must fail"
	@if taskset -c $(XPROP_CPUS) scripts/xprop/run.sh $(XPROP_WORK)/selftest $(XPROP_WORK)/selftest/run \
	    > $(XPROP_WORK)/selftest.log 2>&1; then \
	  cat $(XPROP_WORK)/selftest.log; \
	  echo "xprop-selftest: FAIL the check passed a design without the out_valid reset"; exit 1; \
	fi
	@cat $(XPROP_WORK)/selftest.log
	@grep -q "FAIL.*out_valid" $(XPROP_WORK)/selftest.log || \
	  { echo "xprop-selftest: FAIL the check stopped without naming out_valid"; exit 1; }
	@echo "xprop-selftest: passed, the check rejected the missing out_valid reset"
