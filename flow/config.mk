# Hawea-RSP on sky130hd
export PLATFORM = sky130hd
export DESIGN_NAME = hawea_rsp
export DESIGN_NICKNAME = hawea_rsp

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export FLOW_DIR := $(PROJECT_ROOT)/flow
export VIEWS_DIR ?= $(PROJECT_ROOT)/build/flow/views

# sources and constraints
# Simple assignments, so that the design description is read once.
DESIGN_JSON ?= $(firstword $(wildcard $(PROJECT_ROOT)/design.json $(PROJECT_ROOT)/designs/hawea_rsp.json))
ifeq ($(origin VERILOG_FILES),undefined)
  export VERILOG_FILES := $(addprefix $(PROJECT_ROOT)/,$(shell $(FLOW_DIR)/design_files.py $(DESIGN_JSON) files))
endif
ifeq ($(origin SDC_FILE),undefined)
  export SDC_FILE := $(addprefix $(PROJECT_ROOT)/,$(shell $(FLOW_DIR)/design_files.py $(DESIGN_JSON) flow_sdc))
endif

# The SDC is read again after the clock tree, when the flow has unset SDC_FILE.
export FLOW_SDC := $(SDC_FILE)

# corners and views
SC_LIB_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
SRAM_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAM_MACROS = sky130_sram_2kbyte_1rw1r_32x512_8 \
              sky130_sram_1kbyte_1rw1r_32x256_8 \
              sky130_sram_1kbyte_1rw1r_8x1024_8
SRAM_LIBS = $(foreach m,$(SRAM_MACROS),$(VIEWS_DIR)/$(m).lib)

export CORNERS = slow fast
export SLOW_LIB_FILES = $(SC_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib $(SRAM_LIBS)
export FAST_LIB_FILES = $(SC_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(SRAM_LIBS)
export ADDITIONAL_LIBS = $(SRAM_LIBS)
export ADDITIONAL_LEFS = $(foreach m,$(SRAM_MACROS),$(VIEWS_DIR)/$(m).lef)
export ADDITIONAL_GDS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(m).gds)

# Synthesis maps against the slow corner, which sets the clock. The platform
# assigns LIB_FILES after this file is read, so the setting is an override.
SYNTH_LIB ?= $(SC_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib
override export LIB_FILES = $(SYNTH_LIB) $(SRAM_LIBS)

# synthesis
# Yosys keeps its own ABC pass. The adders in the RTL are prefix adders by
# hand, and -noabc gave the same slow-corner slack with 5% more cell area.
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_ARGS =
export ABC_AREA = 1

# Hierarchical synthesis keeps every module, so the carry-save trees are
# flattened into their multipliers first.
export SYNTH_CANONICALIZE_TCL = $(FLOW_DIR)/flatten_trees.tcl

# The carry-save trees of the multipliers and accumulators map to the kit's
# full and half adders. Against gates alone this took the netlist from
# 112,595 to 71,343 cells and 11% less cell area, and every register path
# still met the clock after placement.
export ADDER_MAP_FILE = $(PLATFORM_DIR)/cells_adders_hd.v
export ABC_CLOCK_PERIOD_IN_PS = 13333

# Keep enable flops out of the netlist: their scan twin (sedfxtp) costs twice
# the setup time of a mux ahead of sdfxtp.
export DONT_USE_CELLS += sky130_fd_sc_hd__edfxtp_1 sky130_fd_sc_hd__edfxbp_1

# floorplan
include $(FLOW_DIR)/outline.mk
export FP_HALO = 5
export FOOTPRINT_TCL = $(FLOW_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_replace.tcl
export TAPCELL_TCL = $(FLOW_DIR)/tapcell.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export MAX_ROUTING_LAYER = met4

# placement
# Run 30 placed the ring's 704 slot registers and their read logic in the
# spine's north-west corner at the density limit of 0.58; the clock tree and
# hold buffers took the hottest 100 um bin there to 89% and global routing
# overflowed (3,945 gcell edges). At 0.50 the placer spreads that corner, as
# it does every other at the limit; the spine's mean is 46%.
export PLACE_DENSITY = 0.50
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl
export PRE_RESIZE_TCL = $(FLOW_DIR)/resize_setup.tcl
# A buffer beside each SRAM input whose driver is over 200 um away
# (sram_buffers.tcl). With the router's diodes the pin's antenna limit is
# about 550 um of met4, so a driver within 200 um needs a detour of over
# 2.5 times to break it.
export SRAM_BUFFER_UM = 200
export PRE_DETAIL_PLACE_TCL = $(FLOW_DIR)/legalize_setup.tcl
# The detailed-placement optimizer ignores cell padding and moved a tie cell
# against its neighbour, so it stays off.
export ENABLE_DPO = 0

# clock tree and timing repair
export PRE_CTS_TCL = $(FLOW_DIR)/cts_setup.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl
export HOLD_SLACK_MARGIN = 0.15
# The global-route estimate, with its resistance scaled (grt_setup.tcl),
# read the worst setup slack of run 16 within 0.02 ns of the extraction;
# the margin covers that and the diodes that the antenna repair adds.
export SETUP_SLACK_MARGIN = 0.1

# Clock gates over 150 um from the middle of their registers move there
# before the tree is built (cts_setup.tcl).
export CLOCK_GATE_REACH_UM = 150
# Port registers within 0.2 ns of the mean clock arrival after the tree
# (port_clocks.tcl), to leave room under the 0.3 ns that the project holds
# them to for the routes and the ECO. A late register moves to a tree net
# within 200 um, at most four to a net.
export PORT_CLOCK_NS = 0.2
export PORT_CLOCK_REACH_UM = 200
export PORT_CLOCK_LOADS = 4

# Repair slew and capacitance with room to spare. Run 14's final report
# still found 550 slew violations at the slow corner (sign-off, with the
# maximum RC, 887): the long write-data and address nets to the banks,
# which the antenna diodes loaded after the repair.
export SLEW_MARGIN = 30
export CAP_MARGIN = 20

# routing
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/legalize_setup.tcl
# measured against the kit's maximum-RC extraction of run 16 (grt_setup.tcl)
export GRT_RESISTANCE_SCALE = 1.45
# One round of antenna repair after detailed routing. The SRAM input
# buffers and the margin repair after global routing leave it little; what
# a round leaves goes to the ECO. Run 16 spent five rounds and 2 h on it.
export MAX_REPAIR_ANTENNAS_ITER_DRT = 1

export NUM_CORES = 8
