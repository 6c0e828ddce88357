# ============================================================================
# prx_top_test.sdc : prx_top functional ports under scan test
# ============================================================================

# Under scan test every functional port is timed against sclk4 with the scan
# budget of 4 ns. The delays are added, so the file may follow the functional
# budgets in one SDC.

set test_clock [at_mean_arrival sclk4]

set inputs  [get_ports -filter "direction == input"  {rst_n s_axis_* m_axis_* thru_* lbt_* ahb_*}]
set outputs [get_ports -filter "direction == output" {s_axis_* m_axis_* thru_* lbt_* ahb_*}]
set_input_delay  {*}$test_clock -max 4000 -add_delay $inputs
set_input_delay  {*}$test_clock -min    0 -add_delay $inputs
set_output_delay {*}$test_clock -max 4000 -add_delay $outputs
set_output_delay {*}$test_clock -min    0 -add_delay $outputs
