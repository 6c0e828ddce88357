# ============================================================================
# prx_top_ports.sdc : prx_top port drive, load and scan budgets
# ============================================================================

# Source it after the clocks and the mode's case analysis, because the port
# budgets count from the mean clock arrival that those give.

source /opt/signoff/sdc.tcl

# ============================================================================
# Drive and load
# ============================================================================

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# ============================================================================
# sclk interfaces
# ============================================================================

# Scan inputs (4 ns from sclk4)
set scan_launch [at_mean_arrival sclk4]
set_input_delay  {*}$scan_launch -max 4000 [get_ports {scan_en scan_in[*]}]
set_input_delay  {*}$scan_launch -min    0 [get_ports {scan_en scan_in[*]}]

# Shift clock to the tester
set_output_delay {*}$scan_launch -max 4000 [get_ports scan_clk_out]
set_output_delay {*}$scan_launch -min    0 [get_ports scan_clk_out]

# Scan outputs (4 ns to the shift clock of the chain's partition)
foreach group {0 1 2 3} {
    set chains [get_ports [lmap bit {0 1 2 3} { format "scan_out\[%d\]" [expr {4 * $group + $bit}] }]]
    set scan_capture [at_mean_arrival sclk$group]
    set_output_delay {*}$scan_capture -max 4000 $chains
    set_output_delay {*}$scan_capture -min    0 $chains
}
