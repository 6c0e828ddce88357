# ============================================================================
# prx_part_flow.sdc : prx_part constraints for implementation
# ============================================================================

# One SDC for all four modes. test_mode, mbist_mode and scan_en are left free,
# so that repair sees the functional, BIST and shift paths together and shift
# paths get hold buffers. The two straps have no input delay, since they are
# set before a test and never change during it.

# Sibling files are found next to this one, or under PRX_ROOT where a flow
# reads a copy of this file from its results folder.
set constraints [file dirname [info script]]
if {![file exists $constraints/prx_names.tcl]} {
    set constraints $::env(PRX_ROOT)/constraints
}

# ============================================================================
# Clocks
# ============================================================================

# Both clocks are added, so that sourcing the file again after the tree
# replaces each one alone.
create_clock -name clk  -period   943                   -add [get_ports clk]
create_clock -name sclk -period 10000 -waveform {0 4000} -add [get_ports clk]
set_clock_uncertainty -setup  30 [get_clocks clk]
set_clock_uncertainty -hold    8 [get_clocks clk]
set_clock_uncertainty -setup 300 [get_clocks sclk]
set_clock_uncertainty -hold    8 [get_clocks sclk]

# The clock port carries clk or sclk, selected by the top, never both.
set_clock_groups -physically_exclusive -group clk -group sclk

source $constraints/prx_part_common.sdc
source $constraints/prx_part_mission.sdc
source $constraints/prx_part_test.sdc
