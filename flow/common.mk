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
export HOLD_SLACK_MARGIN   = 20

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
export GPL_ROUTABILITY_DRIVEN = 1

# Chains are stitched by location once the cells are placed
export POST_GLOBAL_PLACE_TCL  = $(PRX_SCRIPTS)/scan_stitch.tcl

# ============================================================================
# Clock tree
# ============================================================================

# SRAM clocks join the register tree at a buffer 50 ps ahead of the median
# register; the timing repair after the tree runs in the hook, once they have
export SRAM_CLOCK_EARLY       = 50
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(PRX_SCRIPTS)/cts_pre.tcl
export POST_CTS_TCL           = $(PRX_SCRIPTS)/cts_post.tcl

# ============================================================================
# Final report
# ============================================================================

export PRE_FINAL_REPORT_TCL   = $(PRX_SCRIPTS)/layer_rc.tcl
