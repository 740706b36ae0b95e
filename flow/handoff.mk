# Hand-off views of the signed-off block

HANDOFF_CPUS ?= 11-12
HANDOFF_DIR ?= build/handoff
HANDOFF_SOURCE := $(WORK)/results/sky130hd/hawea_rsp/$(FLOW_VARIANT)_eco_local
HANDOFF_RUN := taskset -c $(HANDOFF_CPUS)

.PHONY: handoff handoff-views handoff-check handoff-check-selftest

# views from the local ECO's layout and the IHP netlist, as they are built
handoff:
	@$(HANDOFF_RUN) flow/handoff/build.sh $(HANDOFF_SOURCE) $(IHP_RESULTS) $(HANDOFF_DIR)

# renew the committed abstract and timing models from the last hand-off
handoff-views:
	@for view in hawea_rsp.lef hawea_rsp_ss.lib hawea_rsp_tt.lib hawea_rsp_ff.lib; do \
	  test -f $(HANDOFF_DIR)/$$view || { echo "handoff-views: FAIL no $(HANDOFF_DIR)/$$view"; exit 1; }; \
	  cp $(HANDOFF_DIR)/$$view views/$$view; echo "handoff-views: views/$$view"; \
	done

# time the abstract and models under a small top against the block itself
handoff-check:
	@$(HANDOFF_RUN) flow/handoff/check.sh $(HANDOFF_DIR) $(HANDOFF_DIR)/check

# see the check fail on a model whose out_valid clock-to-output is 0.5 ns late
handoff-check-selftest:
	@mkdir -p $(HANDOFF_DIR)/selftest
	@python3 flow/handoff/shift_arc.py $(HANDOFF_DIR)/hawea_rsp_ss.lib $(HANDOFF_DIR)/selftest/hawea_rsp_ss.lib out_valid 0.5
	@echo "handoff-check-selftest: running the check on the shifted ss model, which must fail"
	@if $(HANDOFF_RUN) flow/handoff/check.sh --corners ss --lib-dir $(HANDOFF_DIR)/selftest $(HANDOFF_DIR) \
	    $(HANDOFF_DIR)/selftest > $(HANDOFF_DIR)/selftest/check.log 2>&1; then \
	  cat $(HANDOFF_DIR)/selftest/check.log; \
	  echo "handoff-check-selftest: FAIL the check passed the shifted model"; exit 1; \
	fi
	@cat $(HANDOFF_DIR)/selftest/check.log
	@grep -q "FAIL func ss out_valid setup" $(HANDOFF_DIR)/selftest/check.log || \
	  { echo "handoff-check-selftest: FAIL the check did not name out_valid"; exit 1; }
	@echo "handoff-check-selftest: passed, the check rejected the out_valid arc"
