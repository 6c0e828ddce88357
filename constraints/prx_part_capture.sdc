# ============================================================================
# prx_part_capture.sdc : prx_part scan capture mode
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

# The retimed scan enable falls ahead of the capture cycle and is left
# free, so that its switch at every SE pin is timed on the group clocks. The
# shift paths through SI are then timed here as well.

source $constraints/prx_part_common.sdc
source $constraints/prx_part_test.sdc
