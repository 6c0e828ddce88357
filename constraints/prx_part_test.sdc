# ============================================================================
# prx_part_test.sdc : prx_part port budgets against sclk
# ============================================================================

# Under scan test the top (group 4) launches at 8 ns into each 10 ns period and
# partition 0 captures 2 ns later. With 0.3 ns of spine wiring, an input
# arrives 8.3 ns after the partition's own edge. An output of partition 3,
# launched at 6 ns, must reach the top by 8 ns, which is the same 8.3 ns
# counted from the partition's edge. The delays are added, so the file may
# follow the functional budgets in one SDC.

set test_clock [at_mean_arrival sclk]

# Spine interfaces, reset and scan enable
set inputs  [get_ports -filter "direction == input"  {rst_n scan_en in_* coef_* slv_* wb_* bist_*}]
set outputs [get_ports -filter "direction == output" {out_* slv_* bist_*}]
set_input_delay  {*}$test_clock -max 8300 -add_delay $inputs
set_input_delay  {*}$test_clock -min    0 -add_delay $inputs
set_output_delay {*}$test_clock -max 8300 -add_delay $outputs
set_output_delay {*}$test_clock -min    0 -add_delay $outputs

# Scan chains
# scan_in comes from the last top flip-flop of the chain, like the inputs
# above. scan_out reaches the tester 4 ns before the next edge of the
# partition's shift clock, and the top's gate and wiring take 1 ns of the 6 ns
# left.
set_input_delay  {*}$test_clock -max 8300 -add_delay [get_ports scan_in[*]]
set_input_delay  {*}$test_clock -min    0 -add_delay [get_ports scan_in[*]]
set_output_delay {*}$test_clock -max 5000 -add_delay [get_ports scan_out[*]]
set_output_delay {*}$test_clock -min    0 -add_delay [get_ports scan_out[*]]
