# ============================================================================
# prx_top_func.sdc : prx_top functional mode
# ============================================================================

# Sibling files are found next to this one, or under PRX_ROOT where a flow
# reads a copy of this file from its results folder.
set constraints [file dirname [info script]]
if {![file exists $constraints/prx_names.tcl]} {
    set constraints $::env(PRX_ROOT)/constraints
}
source $constraints/prx_top_clocks.sdc

# ============================================================================
# Mode
# ============================================================================

# Both straps are static in functional mode. test_mode low sends clk and hclk
# through the clock multiplexers, and mbist_mode low gives the memories to the
# datapath.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports mbist_mode]

# The tester holds scan_en low, so the retimed scan enables of group 4 are low,
# every scan flip-flop takes its functional input and every clock gate follows
# its own enable. The value is set on the SE pins that the enables drive, whose
# polarity does not depend on how synthesis mapped the enable registers.
set scan_enables [prx_scan_enables]
if {[llength $scan_enables]} { set_case_analysis 0 $scan_enables }

# The library checks SI whatever the value of SE. SI is not captured while SE
# is low, so those checks are switched off here. This keeps scan_in (sclk4)
# and chain links between clk and hclk registers out of functional timing;
# shift and capture time them. It holds for every SDFH here, because every SE
# pin is held at 0 by the case analysis above: each enable is a copy of
# scan_en & test_mode, and test_mode is 0 in this mode.
set_disable_timing -from CLK -to SI [get_lib_cells */SDFH*]

source $constraints/prx_top_ports.sdc
source $constraints/prx_top_mission.sdc
