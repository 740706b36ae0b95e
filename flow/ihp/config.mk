# Hawea-RSP reference netlist on IHP SG13G2
export PLATFORM = ihp-sg13g2
export DESIGN_NAME = hawea_rsp
export DESIGN_NICKNAME = hawea_rsp

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

# sources and constraints
export VERILOG_FILES = $(PROJECT_ROOT)/rtl/rsp_pkg.sv \
  $(filter-out %/rsp_pkg.sv,$(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv))) \
  $(sort $(wildcard $(PROJECT_ROOT)/rtl/ihp/*.sv))
export SDC_FILE = $(PROJECT_ROOT)/constraints/hawea_rsp.sdc

# slow-corner views
SC_LIB_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS = RM_IHPSG13_2P_512x32_c2_bm_bist \
              RM_IHPSG13_2P_256x32_c2_bm_bist \
              RM_IHPSG13_1P_1024x8_c2_bm_bist
SRAM_SLOW_LIBS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_LIBS = $(SRAM_SLOW_LIBS)
export ADDITIONAL_LEFS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(m).lef)

# Synthesis maps against the slow corner, at which setup is judged. The
# platform assigns LIB_FILES after this file is read, so this is an override.
override export LIB_FILES = $(SC_LIB_DIR)/sg13g2_stdcell_slow_1p08V_125C.lib $(SRAM_SLOW_LIBS)

# synthesis
# Two settings differ from the sky130 block. The kit has no full- or
# half-adder cells, so there is no adder map. Yosys's own ABC pass is
# skipped, which here gave 92,750 cells against 93,992 and 0.8% less area
# at the same slow-corner slack, where on sky130 it saved area.
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_ARGS = -noabc
export ABC_AREA = 1
export SYNTH_CANONICALIZE_TCL = $(PROJECT_ROOT)/flow/flatten_trees.tcl
export ADDER_MAP_FILE :=
export ABC_CLOCK_PERIOD_IN_PS = 13333

# ABC's buffers are counted apart and would be removed at the floorplan.
export REMOVE_ABC_BUFFERS = 1

export NUM_CORES = 4
