# Hawea-RSP build

FLOW_HOME ?= /opt/orfs/flow
FLOW_CPUS ?= 0-7
FLOW_VARIANT ?= base
WORK := build/flow
KEYS := $(WORK)/keys/$(FLOW_VARIANT)

# Yosys's abc hangs with a long TMPDIR.
export TMPDIR := /tmp

ORFS := taskset -c $(FLOW_CPUS) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(CURDIR)/$(WORK) FLOW_VARIANT=$(FLOW_VARIANT)
# Call the flow's do- targets only. Its other targets judge file dates, and
# a newer view file once made one rebuild synthesis and overwrite the
# floorplan's rewritten SDC.
STAGE := flow/stage.sh
SYNTH_INPUTS = $$(flow/orfs_vars.sh VERILOG_FILES SDC_FILE LIB_FILES DONT_USE_CELLS SYNTH_ARGS \
  SYNTH_HIERARCHICAL SYNTH_HDL_FRONTEND ABC_AREA ADDER_MAP_FILE ABC_CLOCK_PERIOD_IN_PS)
CHECK_PLACE := flow/check_place.py --variant $(FLOW_VARIANT)

.PHONY: all views synth floorplan global_place place cts global_route route finish eco
.PHONY: check_floorplan test_check_floorplan test_check_place

all: place check_floorplan

# SRAM views for the flow
views:
	@$(STAGE) views $(KEYS) flow/sram_views.sh -- flow/sram_views.sh $(WORK)/views

# synthesis
synth: views
	@$(STAGE) synth $(KEYS) $(KEYS)/views.key flow/design_files.py flow/flatten_trees.tcl $(SYNTH_INPUTS) -- \
	  sh -c '$(ORFS) clean_synth && $(ORFS) synth'

# floorplan, scan flops, taps and power grid
floorplan: synth
	@$(STAGE) floorplan $(KEYS) $(KEYS)/synth.key flow/config.mk flow/outline.mk flow/floorplan.tcl \
	  flow/scan_replace.tcl flow/floorplan_sdc.tcl flow/tapcell.tcl flow/pdn.tcl -- \
	  sh -c '$(ORFS) clean_floorplan && $(ORFS) do-2_1_floorplan && \
	    $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/floorplan_sdc.tcl RUN_LOG_NAME_STEM=2_1_floorplan_sdc && \
	    $(ORFS) do-2_2_floorplan_macro do-2_3_floorplan_tapcell do-2_4_floorplan_pdn do-2_floorplan \
	      do-2_floorplan.sdc'

# global placement and scan stitching
global_place: floorplan
	@$(STAGE) global_place $(KEYS) $(KEYS)/floorplan.key flow/config.mk flow/scan_stitch.tcl -- \
	  sh -c '$(ORFS) clean_place && $(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp'
	@$(CHECK_PLACE) --stage 3_3_place_gp

# repair and detailed placement
place: global_place
	@$(STAGE) place $(KEYS) $(KEYS)/global_place.key flow/config.mk flow/resize_setup.tcl \
	  flow/sram_buffers.tcl flow/legalize_setup.tcl -- \
	  $(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	@$(CHECK_PLACE) --stage 3_place --legal

# clock tree and timing repair
cts: place
	@$(STAGE) cts $(KEYS) $(KEYS)/place.key flow/config.mk flow/cts_setup.tcl flow/legalize_setup.tcl \
	  flow/post_cts.tcl flow/cts_macros.tcl flow/clock_nets.tcl flow/port_clocks.tcl -- \
	  sh -c '$(ORFS) clean_cts && $(ORFS) do-cts'

# global routing with its repair and antenna diodes
# The clock nets lose the tree builder's non-default rules first
# (flow/grt_setup.tcl). Without the rules the stage's antenna repair
# converged (869 violations to 14 in five rounds, run 14); with them it had
# stopped on congestion (GRT-0232, run 10), and leaving all diodes to the
# detailed router cost a second full routing (run 13).
# A second repair with a 30% margin follows the stage's own
# (flow/grt_antenna.tcl), since run 14's detailed routes still broke the
# rule on 202 nets.
GRT_SETTINGS := PRE_GLOBAL_ROUTE_TCL=$(CURDIR)/flow/grt_setup.tcl \
  POST_GLOBAL_ROUTE_TCL=$(CURDIR)/flow/grt_antenna.tcl
global_route: cts
	@$(STAGE) global_route $(KEYS) $(KEYS)/cts.key flow/config.mk flow/legalize_setup.tcl \
	  flow/grt_setup.tcl flow/grt_antenna.tcl $(GRT_SETTINGS) -- \
	  sh -c '$(ORFS) clean_route && $(ORFS) do-grt $(GRT_SETTINGS)'

# detailed routing and fill cells
route: global_route
	@$(STAGE) route $(KEYS) $(KEYS)/global_route.key flow/config.mk -- \
	  $(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# fill, reports and GDS
finish: route
	@$(STAGE) finish $(KEYS) $(KEYS)/route.key flow/config.mk -- \
	  sh -c '$(ORFS) clean_finish && $(ORFS) do-finish do-gds'

# timing ECO on the routed block, into its own variant, then its final
# report and GDS (flow/eco.tcl). The flow's run target hides the tool's exit
# status behind its log, so the database itself is the proof of a good run.
ECO_VARIANT := $(FLOW_VARIANT)_eco
# Run 31's routed block read +0.074 ns of setup and +0.099 ns of hold on
# the ECO's extraction; with margins of 0.2 and 0.1 ns and 20% and 10% on
# slew and capacitance the ECO changed 160 cells and 375 nets, and the
# detailed router left 1,568 violations among its new nets, also after a
# rip-up round. The margins now leave a block that meets timing alone, and
# the local ECO mends slew and capacitance 10% under the SDC's limits.
# (On run 27 the local ECO's extraction read hold as sign-off did, and
# setup 0.1 ns lower.)
ECO_SETTINGS := ECO_SETUP_MARGIN=0.05 ECO_HOLD_MARGIN=0.05 ECO_SLEW_MARGIN=0 ECO_CAP_MARGIN=0 \
  ECO_PORT_SKEW_NS=0.25 ECO_ANTENNA_ROUNDS=1
ECO_RESULTS := $(WORK)/results/sky130hd/hawea_rsp
eco: finish
	@$(STAGE) eco $(KEYS) $(KEYS)/finish.key flow/eco.tcl flow/eco_route.tcl flow/eco_extract.tcl flow/eco.sh \
	  flow/clock_nets.tcl $(ECO_SETTINGS) -- \
	  env $(ECO_SETTINGS) FLOW_CPUS=$(FLOW_CPUS) flow/eco.sh $(FLOW_VARIANT)

# floorplan and scan targets on the placed design
check_floorplan: place
	@scripts/check_floorplan.sh $(FLOW_VARIANT) 3_place

# The check must reject a turned bank, and for that reason. Like the test
# below, it works on the placed design already built.
test_check_floorplan:
	@scripts/check_floorplan.sh $(FLOW_VARIANT) 3_place tests/cases/floorplan_turned_bank.tcl \
	  > $(WORK)/test_check_floorplan.log 2>&1; \
	status=$$?; cat $(WORK)/test_check_floorplan.log; \
	if [ $$status = 0 ]; then echo "test_check_floorplan: FAIL the check passed a turned bank"; exit 1; fi; \
	if ! grep -q "row 2 banks are R0" $(WORK)/test_check_floorplan.log; then \
	  echo "test_check_floorplan: FAIL the check did not name the turned bank"; exit 1; fi; \
	echo "test_check_floorplan: passed, the turned bank was rejected"

# The placement gate must name each of four planted faults.
test_check_place:
	@$(CHECK_PLACE) --stage 3_3_place_gp --mutation tests/cases/place_faults.tcl \
	  --extra-sdc tests/cases/place_faults.sdc > $(WORK)/test_check_place.log 2>&1; \
	status=$$?; cat $(WORK)/test_check_place.log; \
	if [ $$status = 0 ]; then echo "test_check_place: FAIL the gate passed a damaged database"; exit 1; fi; \
	for fault in "off the manufacturing grid" "VPWR is unconnected" "unconstrained endpoint" "empty query"; do \
	  if ! grep -q "FAIL.*$$fault" $(WORK)/test_check_place.log; then \
	    echo "test_check_place: FAIL the gate did not report: $$fault"; exit 1; fi; \
	done; \
	echo "test_check_place: passed, all four faults were reported"

-include flow/ihp.mk
-include flow/xprop.mk
-include flow/picture.mk
-include flow/scan_shift.mk
-include flow/clocks.mk
-include flow/port_traces.mk
-include flow/csa_equiv.mk
-include flow/handoff.mk
-include flow/cell_table.mk
-include flow/integration.mk

.PHONY: ci

# the checks of every landing (.ci/run)
ci:
	@scripts/ci.sh

# local ECO on the ECO's layout, into a variant of its own: cells that
# drive slew or capacitance misses upsized, a buffer beside each SRAM input
# whose net breaks an antenna rule, and a detailed route of the changed
# nets only (flow/eco_local.tcl). The slew limit is judged 10% under the
# SDC's 1.5 ns.
LOCAL_VARIANT := $(FLOW_VARIANT)_eco_local
LOCAL_SETTINGS := ECO_LOCAL_MARGIN=10 ECO_LOCAL_SPLIT_UM=400 ECO_LOCAL_ANTENNA_ROUNDS=1

.PHONY: eco_local signoff
eco_local: eco
	@$(STAGE) eco_local $(KEYS) $(KEYS)/eco.key flow/eco_local.tcl flow/eco_route.tcl flow/eco_local.sh \
	  flow/eco_extract.tcl $(LOCAL_SETTINGS) -- \
	  env $(LOCAL_SETTINGS) FLOW_CPUS=$(FLOW_CPUS) flow/eco_local.sh $(ECO_VARIANT) $(LOCAL_VARIANT)

# the whole sign-off of the routed block after its ECOs, the reference
# netlist and the own scripts
signoff: eco_local
	@FLOW_VARIANT=$(FLOW_VARIANT) SIGNOFF_VARIANT=$(LOCAL_VARIANT) scripts/signoff.sh
