# IHP SG13G2 reference netlist

IHP_CPUS ?= 8-11
IHP_WORK := build/ihp
IHP_RESULTS := $(IHP_WORK)/results/ihp-sg13g2/hawea_rsp/base
IHP_NETLIST := $(IHP_RESULTS)/1_2_yosys.v
IHP_ODB := $(IHP_RESULTS)/1_synth.odb

IHP_ORFS := taskset -c $(IHP_CPUS) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/ihp/config.mk WORK_HOME=$(CURDIR)/$(IHP_WORK)
IHP_STA := taskset -c $(IHP_CPUS) timeout 3600 openroad -no_splash -no_init -threads 4 -exit

.PHONY: ihp-synth ihp-sta ihp-sta-fails ihp-early

# synthesize the reference netlist
ihp-synth:
	$(IHP_ORFS) synth

# check setup at slow 1.08 V 125 C
ihp-sta: ihp-synth
	IHP_ODB=$(IHP_ODB) IHP_REPORTS=$(IHP_WORK)/setup $(IHP_STA) flow/ihp/setup_check.tcl

# see the check fail on a clk_core period that the netlist cannot meet
ihp-sta-fails: ihp-synth
	@echo "ihp-sta-fails: timing the netlist at a 4 ns clk_core, which must fail"
	@if CORE_PERIOD_NS=4 IHP_ODB=$(IHP_ODB) IHP_REPORTS=$(IHP_WORK)/setup_4ns \
	    $(IHP_STA) flow/ihp/setup_check.tcl >$(IHP_WORK)/setup_4ns.log 2>&1; then \
	  echo "ihp-sta-fails: the check passed at 4 ns"; exit 1; \
	fi
	@grep "IHP SETUP FAIL" $(IHP_WORK)/setup_4ns.log || \
	  { echo "ihp-sta-fails: the check stopped without a verdict, see $(IHP_WORK)/setup_4ns.log"; exit 1; }
	@echo "ihp-sta-fails: the check failed as it must"

# judge the constraints on the synthesized netlist
ihp-early: ihp-synth
	taskset -c $(IHP_CPUS) signoff run signoff/hawea_rsp_ihp.toml -j 4 --out $(IHP_WORK)/signoff-early --early $(IHP_NETLIST)
