# ============================================================================
# prx_part_mission.sdc : prx_part port budgets against clk
# ============================================================================

# Each side of a path across the partition boundary has 45% of the period.
# The other 10% is left for the spine wiring.

set core   [at_mean_arrival clk]
set budget [expr {0.45 * 943}]

# Spine interfaces (in_, coef_, out_, slv_, wb_, bist_)
set inputs  [get_ports -filter "direction == input"  {in_* coef_* slv_* wb_* bist_*}]
set outputs [get_ports -filter "direction == output" {out_* slv_* bist_*}]
set_input_delay  {*}$core -max $budget $inputs
set_input_delay  {*}$core -min       0 $inputs
set_output_delay {*}$core -max $budget $outputs
set_output_delay {*}$core -min       0 $outputs

# Reset, scan enable and scan chains
set inputs [get_ports {rst_n scan_en scan_in[*]}]
set_input_delay  {*}$core -max $budget $inputs
set_input_delay  {*}$core -min       0 $inputs
set_output_delay {*}$core -max $budget [get_ports scan_out[*]]
set_output_delay {*}$core -min       0 [get_ports scan_out[*]]
