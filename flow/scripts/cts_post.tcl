# ============================================================================
# cts_post.tcl : SRAM clocks onto the register tree, then timing repair
# ============================================================================

source $::env(PRX_SCRIPTS)/sram_clock.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement
sram_clock_attach $::env(RESULTS_DIR)/sram_clocks.txt $::env(SRAM_CLOCK_EARLY)

# The stock repair after the tree is skipped, so that it sees the SRAMs on
# their taps and the port budgets that follow the tree
set ::clock_tree_built 1
source $::env(PRX_FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing_helper
detailed_placement
