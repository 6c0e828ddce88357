# ============================================================================
# prx_top_capture.sdc : prx_top scan capture mode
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

# test_mode high sends sclk0 to sclk4 through the clock multiplexers and
# bypasses the reset synchronizer. Both straps are static during the test.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports mbist_mode]

# The retimed scan enables of group 4 fall ahead of the capture cycle and are
# left free, so that their switch at every SE pin is timed on the group
# clocks. The shift paths through SI are then timed here as well.

source $constraints/prx_top_ports.sdc
source $constraints/prx_top_test.sdc
