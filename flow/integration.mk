# Integration tables from the hand-off of the layout of record

INTEGRATION_CPUS ?= 13-14
INTEGRATION_WORK ?= build/integration
INTEGRATION_RUN ?= run 27
INTEGRATION_LEF ?= $(firstword $(wildcard views/hawea_rsp.lef) build/handoff/hawea_rsp.lef)
INTEGRATION_HANDOFF ?= build/handoff
INTEGRATION_CHECK ?= $(INTEGRATION_HANDOFF)/check
INTEGRATION_CONFIG ?= signoff/hawea_rsp.toml
INTEGRATION_REPORT ?= build/signoff/hawea_rsp/report.json
INTEGRATION_CLOCK_LOG ?= build/signoff-steps/clocks.log
INTEGRATION_CHAINS ?= build/flow/reports/sky130hd/hawea_rsp/$(FLOW_VARIANT)/scan_chains.txt
INTEGRATION := taskset -c $(INTEGRATION_CPUS) python3 scripts/integration
INTEGRATION_INPUTS := --lef $(INTEGRATION_LEF) --config $(INTEGRATION_CONFIG) --report $(INTEGRATION_REPORT) \
  --clock-log $(INTEGRATION_CLOCK_LOG) --handoff $(INTEGRATION_HANDOFF) --chains $(INTEGRATION_CHAINS) \
  --check $(INTEGRATION_CHECK)
INTEGRATION_TABLES := pins power clocks scan models

.PHONY: integration-tables integration-selftest
.PHONY: $(addprefix integration-,$(INTEGRATION_TABLES)) $(addprefix integration-,$(addsuffix -selftest,$(INTEGRATION_TABLES)))

# all tables of the integration notes
integration-tables: $(addprefix integration-,$(INTEGRATION_TABLES))

# pins by edge from the abstract
integration-pins:
	$(INTEGRATION)/pins.py $(INTEGRATION_LEF) --run "$(INTEGRATION_RUN)" --out doc/integration_pins.rst

# supply straps, feed points and IR drop
integration-power:
	$(INTEGRATION)/power.py $(INTEGRATION_LEF) --config $(INTEGRATION_CONFIG) --report $(INTEGRATION_REPORT) \
	  --run "$(INTEGRATION_RUN)" --out doc/integration_power.rst

# clock trees and the constraints' mean arrivals
integration-clocks:
	$(INTEGRATION)/clocks.py $(INTEGRATION_CLOCK_LOG) --handoff $(INTEGRATION_HANDOFF) \
	  --run "$(INTEGRATION_RUN)" --out doc/integration_clocks.rst

# scan chains
integration-scan:
	$(INTEGRATION)/scan.py $(INTEGRATION_CHAINS) --run "$(INTEGRATION_RUN)" --out doc/integration_scan.rst

# timing model limits found by the hand-off check
integration-models:
	$(INTEGRATION)/models.py $(INTEGRATION_CHECK) --run "$(INTEGRATION_RUN)" --out doc/integration_models.rst

# see every generator refuse its damaged inputs
integration-selftest:
	$(INTEGRATION)/selftest.py $(INTEGRATION_TABLES) --work $(INTEGRATION_WORK)/selftest $(INTEGRATION_INPUTS)

# see one generator refuse its damaged inputs, the pins one a pin moved off its edge among them
$(addprefix integration-,$(addsuffix -selftest,$(INTEGRATION_TABLES))): integration-%-selftest:
	$(INTEGRATION)/selftest.py $* --work $(INTEGRATION_WORK)/selftest $(INTEGRATION_INPUTS)
