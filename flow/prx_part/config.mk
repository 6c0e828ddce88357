# ============================================================================
# config.mk : ORFS settings for the partition prx_part
# ============================================================================

export FLOW_DIR := $(realpath $(dir $(lastword $(MAKEFILE_LIST)))..)
export PRX_ROOT := $(realpath $(FLOW_DIR)/..)
include $(FLOW_DIR)/common.mk

export DESIGN_NAME     = prx_part
export DESIGN_NICKNAME = prx_part

# Sources; PART_RTL may point at a stand-in
PART_RTL ?= $(PRX_ROOT)/rtl/part
PART_SDC ?= $(PRX_ROOT)/constraints/prx_part_flow.sdc
export VERILOG_FILES = $(LIB_RTL) $(sort $(wildcard $(PART_RTL)/*.sv))
export SDC_FILE      = $(PART_SDC)
export PRX_FLOW_SDC  = $(PART_SDC)

# SRAM macros
export ADDITIONAL_LEFS = $(SRAM_LEF_DIR)/fakeram_256x128.lef \
                         $(SRAM_LEF_DIR)/fakeram7_64x256.lef
export ADDITIONAL_LIBS = $(SRAM_LIB_DIR)/fakeram_256x128.lib \
                         $(SRAM_LIB_DIR)/fakeram7_64x256.lib
LEVEL_SLOW_LIBS = $(ADDITIONAL_LIBS)
LEVEL_FAST_LIBS = $(ADDITIONAL_LIBS)

# Floorplan
export PART_UTILIZATION    = 58
export PART_WEIGHT_RAM     = *weight*
export PRE_FLOORPLAN_TCL   = $(PRX_SCRIPTS)/part_outline.tcl
export MACRO_PLACEMENT_TCL = $(PRX_SCRIPTS)/part_macros.tcl
export PDN_TCL             = $(PRX_SCRIPTS)/part_pdn.tcl
export POST_PDN_TCL        = $(PRX_SCRIPTS)/part_pins.tcl
export MAX_ROUTING_LAYER   = M6

# Placement
export PLACE_DENSITY       = 0.62

# Scan: group name and retimed enable, registers kept out of the chains
export SCAN_CHAIN_LENGTH   = 1570
export SCAN_CHAINS         = 4
export SCAN_ENABLE         = part *scan_en_q*
export SCAN_EXCLUDE        = *scan_en_q*
export SCAN_MAP            = $(RESULTS_DIR)/scan_chains.json

# Clock tree: one register tree from the clock port, sized again after
# global routing
export CLOCK_TRIM_ROOTS         = clk
export CLOCK_ROUTED_TRIM_ROOTS  = clk
