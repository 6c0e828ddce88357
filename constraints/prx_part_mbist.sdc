# ============================================================================
# prx_part_mbist.sdc : prx_part memory BIST mode
# ============================================================================

# Sibling files are found next to this one, or under PRX_ROOT where a flow
# reads a copy of this file from its results folder.
set constraints [file dirname [info script]]
if {![file exists $constraints/prx_names.tcl]} {
    set constraints $::env(PRX_ROOT)/constraints
}
source $constraints/prx_names.tcl

# ============================================================================
# Clock
# ============================================================================

create_clock -name clk -period 943 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold   8 [get_clocks clk]

# ============================================================================
# Mode
# ============================================================================

# Both straps are static in BIST mode. mbist_mode high gives every memory port
# to the BIST collar.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 1 [get_ports mbist_mode]

# The tester holds scan_en low, so the retimed scan enable is low, every
# scan flip-flop takes its functional input and every clock gate follows its
# own enable. The value is set on the SE pins that the enable drives, whose
# polarity does not depend on how synthesis mapped the enable register.
set scan_enables [prx_scan_enables]
if {[llength $scan_enables]} { set_case_analysis 0 $scan_enables }

source $constraints/prx_part_common.sdc
source $constraints/prx_part_mission.sdc
