# ============================================================================
# config.mk : ORFS settings for the top level prx_top
# ============================================================================

export FLOW_DIR := $(realpath $(dir $(lastword $(MAKEFILE_LIST)))..)
export PRX_ROOT := $(realpath $(FLOW_DIR)/..)
include $(FLOW_DIR)/common.mk

export DESIGN_NAME     = prx_top
export DESIGN_NICKNAME = prx_top

# Sources; the partition RTL only declares the ports of the hard block
PART_RTL ?= $(PRX_ROOT)/rtl/part
TOP_RTL  ?= $(PRX_ROOT)/rtl/top
TOP_SDC  ?= $(PRX_ROOT)/constraints/prx_top_flow.sdc
export VERILOG_FILES    = $(LIB_RTL) $(sort $(wildcard $(PART_RTL)/*.sv)) \
                          $(sort $(wildcard $(TOP_RTL)/*.sv))
export SYNTH_BLACKBOXES = prx_part
export SYNTH_CANONICALIZE_TCL = $(PRX_SCRIPTS)/synth_blackbox.tcl
export SDC_FILE         = $(TOP_SDC)
export PRX_FLOW_SDC     = $(TOP_SDC)

# SRAM macros and the partition abstract, one Liberty view per corner, from
# the partition's signed-off ECO variant
PART_VIEWS ?= $(WORK_HOME)/results/asap7/prx_part/eco
export ADDITIONAL_LEFS = $(SRAM_LEF_DIR)/fakeram_256x64.lef \
                         $(SRAM_LEF_DIR)/fakeram7_128x64.lef \
                         $(PART_VIEWS)/prx_part.lef

# The partition's SRAM wrappers are parsed too, so its macros need views
export ADDITIONAL_LIBS = $(SRAM_LIB_DIR)/fakeram_256x64.lib \
                         $(SRAM_LIB_DIR)/fakeram7_128x64.lib \
                         $(SRAM_LIB_DIR)/fakeram_256x128.lib \
                         $(SRAM_LIB_DIR)/fakeram7_64x256.lib
# The partition's GDS with its via cells renamed, so that the merge keeps
# them apart from the top's (flow.mk)
export ADDITIONAL_GDS  = $(PART_VIEWS)/prx_part_merge.gds
LEVEL_SLOW_LIBS = $(ADDITIONAL_LIBS) $(PART_VIEWS)/prx_part_slow.lib
LEVEL_FAST_LIBS = $(ADDITIONAL_LIBS) $(PART_VIEWS)/prx_part_fast.lib

# Floorplan: spine between the partitions, channels between them. Global
# routing of the placed top overflowed by 100,211 in a 32.40 um gap (R08)
# and by 335 in 47.52 um (R06), which sets the routing floor.
export TOP_SPINE_UTILIZATION = 53
export TOP_SPINE_ROUTING_GAP = 60.48
export TOP_SPINE_CHANNEL   = 10.80
export TOP_CHANNEL         = 10.80
export TOP_BUMP_PITCH      = 50.0
export TOP_BUMP_LAND       = 25.0
export TOP_BUMP_MARGIN     = 2.0
export TOP_THRU_REACH      = 30
export TOP_EDGE_STRIP      = 20
export TOP_CHANNEL_GAP     = 2.16
export TOP_CHANNEL_GAP_PITCH = 34
export PRE_FLOORPLAN_TCL   = $(PRX_SCRIPTS)/top_outline.tcl
export MACRO_PLACEMENT_TCL = $(PRX_SCRIPTS)/top_macros.tcl
export PDN_TCL             = $(PRX_SCRIPTS)/top_pdn.tcl
export POST_PDN_TCL        = $(PRX_SCRIPTS)/top_pins.tcl
export MAX_ROUTING_LAYER   = M7

# Placement: after the tree of R15 the spine centre stood at 0.60 to 0.72
# in 10 um bins while the spine's south quarter was empty, and global
# routing diverged there
export PLACE_DENSITY       = 0.40

# Clock tree: the core and fabric trees behind their multiplexers, and the
# partitions' pins balanced to the core tree with their own insertion
export CLOCK_TRIM_ROOTS        = *u_clk_mux_core.u_cell *u_clk_mux_fabric.u_cell
export CLOCK_TRIM_CASE         = test_mode 0
export PART_CLOCK_INSERTION    = $(PART_VIEWS)/prx_part_clock_slow.txt
export PART_CLOCK_BUFFER       = BUFx12_ASAP7_75t_L
export CLOCK_BALANCE_TOLERANCE = 10

# The late core leaves are sized again after global routing
export CLOCK_ROUTED_TRIM_ROOTS = *u_clk_mux_core.u_cell

# The clk port drives six multiplexers across the spine through a buffer of
# its own. The forwarded shift clock lags the registers' mean by 60 ps at SS,
# about 30 ps at FF, where the tap at the mean missed hold by 20.3 ps (R23).
# Gated clock nets on the default rule keep their SS slew under 75 ps, about
# 50 ps at TT against the limit of 60 ps.
export CLOCK_PORT_BUFFER       = clk BUFx12_ASAP7_75t_L
export FORWARDED_CLOCK_LAG     = 60
export CLOCK_GATED_SLEW        = 75

# Scan: group 4 is every top register but those of the test controller,
# which holds the retimed enable, the reset synchronizer and the shift
# clock generator
export SCAN_CHAIN_LENGTH   = 415
export SCAN_CHAINS         = 16
export SCAN_ENABLE         = 4 u_test.scan_en_q*
export SCAN_EXCLUDE        = u_test.*
export SCAN_MAP            = $(RESULTS_DIR)/scan_chains.json
export SCAN_PART_MAP       = $(WORK_HOME)/results/asap7/prx_part/base/scan_chains.json
