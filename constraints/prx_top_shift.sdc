# ============================================================================
# prx_top_shift.sdc : prx_top scan shift mode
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

# The retimed scan enables of group 4 are high for the whole shift. The value
# is set on the flip-flops' SE pins that they drive, so the paths from scan_en
# into the enable registers stay timed and the clock gates pass the clock.
set scan_enables [prx_scan_flop_enables]
if {[llength $scan_enables]} { set_case_analysis 1 $scan_enables }

source $constraints/prx_top_ports.sdc
source $constraints/prx_top_test.sdc
