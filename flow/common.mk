# ============================================================================
# common.mk : ASAP7 settings shared by both levels
# ============================================================================

include $(FLOW_DIR)/synth.mk

export PRX_SCRIPTS         = $(FLOW_DIR)/scripts

# ============================================================================
# Corners
# ============================================================================

export CORNERS             = slow fast
export SLOW_LIB_FILES      = $(WC_NLDM_LIB_FILES) $(LEVEL_SLOW_LIBS)
export FAST_LIB_FILES      = $(BC_NLDM_LIB_FILES) $(LEVEL_FAST_LIBS)
export HOLD_SLACK_MARGIN   = 10

# ============================================================================
# Every stage
# ============================================================================

# Sourced after each stage's SDC: layer and clock wire parasitics
export LAYER_PARASITICS_FILE  = $(PRX_SCRIPTS)/stage_setup.tcl

# ============================================================================
# Floorplan
# ============================================================================

# Rows are cut this far from every macro
export MACRO_ROWS_HALO_X   = 2.16
export MACRO_ROWS_HALO_Y   = 2.16

# Flops become scan flops once the floorplan is drawn
export POST_FLOORPLAN_TCL  = $(PRX_SCRIPTS)/scan_replace.tcl

# ============================================================================
# Placement
# ============================================================================

export GPL_TIMING_DRIVEN      = 1

# Repair aims inside the limits, since extracted wires come out slower than
# the estimates: R12 found 45 pins up to 28 ps over the 320 ps slew limit
# and setup 4.2 ps short at SS after routing
export SLEW_MARGIN            = 20
export SETUP_SLACK_MARGIN     = 10
export GPL_ROUTABILITY_DRIVEN = 1

# Chains are stitched by location once the cells are placed
export POST_GLOBAL_PLACE_TCL  = $(PRX_SCRIPTS)/scan_stitch.tcl
export PRE_RESIZE_TCL         = $(PRX_SCRIPTS)/keepout_remove.tcl

# ============================================================================
# Clock tree
# ============================================================================

# SRAM clocks join the register tree at a buffer 50 ps ahead of the median
# register; the timing repair after the tree runs in the hook, once they have
export SRAM_CLOCK_EARLY       = 50
export SRAM_CLOCK_BUFFER      = BUFx4_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export MIN_CLK_ROUTING_LAYER  = M5
export PRE_CTS_TCL            = $(PRX_SCRIPTS)/cts_pre.tcl
export POST_CTS_TCL           = $(PRX_SCRIPTS)/cts_post.tcl
export CTS_BUF_LIST           = BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L

# After the tree, late leaves are sized up, early branches are delayed into
# a window below the late arrival and leaves are sized into it. The window
# leaves room under the partition's 45 ps share for routing, and the step is
# the delay of a BUFx2 ahead of a leaf or clock gate at SS.
export CLOCK_TRIM_WINDOW      = 20
export CLOCK_TRIM_STEP        = 25
export CLOCK_TRIM_BUFFER      = BUFx2_ASAP7_75t_L
export CLOCK_SIZE_CELLS       = BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L \
                                BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12_ASAP7_75t_L
export CLOCK_LEAF_BUFFER      = BUFx4_ASAP7_75t_L
export CLOCK_DELAY_BUFFER     = BUFx4_ASAP7_75t_L

# ============================================================================
# Routing and final report
# ============================================================================

# Global routing takes the clock layers for the trunk only and routes the
# leaf nets on M2 and M3, so the buffers above the latest leaves are sized
# up again on routed parasitics, in the trees that CLOCK_ROUTED_TRIM_ROOTS
# names
export POST_GLOBAL_ROUTE_TCL  = $(PRX_SCRIPTS)/grt_post.tcl

# Static IR drop is judged by the project's own scripts and by sign-off,
# with the bumps as sources, not by the stock report
export PWR_NETS_VOLTAGES      =
export GND_NETS_VOLTAGES      =
export SKIP_REPORT_METRICS    = 1

