# ============================================================================
# prx_top_clocks.sdc : prx_top clocks, uncertainty and derates
# ============================================================================

source $constraints/prx_names.tcl

# ============================================================================
# Clocks
# ============================================================================

# Port clocks
create_clock -name clk  -period  943 [get_ports clk]
create_clock -name hclk -period 2500 [get_ports hclk]
create_clock -name tclk -period 2000 [get_ports tclk]

# Shift clocks
# sclk n comes from a register decoding the tclk ring counter. It rises on tclk
# edge 2n+1 (2n ns), falls four edges later and repeats every ten edges (10 ns).
# The clocks are created on the buffers behind those registers, because the
# tree builder fails on a clock created at a divider's own output.
create_generated_clock -name sclk0 -source [get_ports tclk] -edges { 1  5 11} [prx_pins u_test/u_sclk_buf0/u_cell/Y]
create_generated_clock -name sclk1 -source [get_ports tclk] -edges { 3  7 13} [prx_pins u_test/u_sclk_buf1/u_cell/Y]
create_generated_clock -name sclk2 -source [get_ports tclk] -edges { 5  9 15} [prx_pins u_test/u_sclk_buf2/u_cell/Y]
create_generated_clock -name sclk3 -source [get_ports tclk] -edges { 7 11 17} [prx_pins u_test/u_sclk_buf3/u_cell/Y]
create_generated_clock -name sclk4 -source [get_ports tclk] -edges { 9 13 19} [prx_pins u_test/u_sclk_buf4/u_cell/Y]

# Uncertainty
set_clock_uncertainty -setup  30 [get_clocks clk]
set_clock_uncertainty -hold    8 [get_clocks clk]
set_clock_uncertainty -setup  75 [get_clocks hclk]
set_clock_uncertainty -hold    8 [get_clocks hclk]
set_clock_uncertainty -setup 300 [get_clocks tclk]
set_clock_uncertainty -hold    8 [get_clocks tclk]
set_clock_uncertainty -setup 300 [get_clocks sclk*]
set_clock_uncertainty -hold    8 [get_clocks sclk*]

# ============================================================================
# Derates
# ============================================================================

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# Memories
# The fakeram views are typical only, so their delays and checks carry 10% at
# every corner.
foreach macro {fakeram_256x64 fakeram7_128x64} {
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
    set_timing_derate -late  1.10 -cell_delay [get_lib_cells */$macro]
    set_timing_derate -early 1.10 -cell_check [get_lib_cells */$macro]
    set_timing_derate -late  1.10 -cell_check [get_lib_cells */$macro]
}
