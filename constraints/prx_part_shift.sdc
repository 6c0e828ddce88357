# ============================================================================
# prx_part_shift.sdc : prx_part scan shift mode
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

# The partition's shift clock is sclk n of the top, 10 ns and high for 4 ns.
# Its phase differs between the four copies, so the port budgets allow for it.
create_clock -name sclk -period 10000 -waveform {0 4000} [get_ports clk]
set_clock_uncertainty -setup 300 [get_clocks sclk]
set_clock_uncertainty -hold    8 [get_clocks sclk]

# ============================================================================
# Mode
# ============================================================================

# test_mode is static during the test and lets the retimed scan enable hold
# the memories' chip enables low in shift. mbist_mode stays low.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports mbist_mode]

# The retimed scan enable is high for the whole shift. The value is
# set on the flip-flops' SE pins that it drives, so the paths from scan_en
# into the enable register stay timed and the clock gates pass the clock.
set scan_enables [prx_scan_flop_enables]
if {[llength $scan_enables]} { set_case_analysis 1 $scan_enables }

source $constraints/prx_part_common.sdc
source $constraints/prx_part_test.sdc
