# ============================================================================
# prx_top_mission.sdc : prx_top functional budgets and crossings
# ============================================================================

# ============================================================================
# clk interfaces
# ============================================================================

set core [at_mean_arrival clk]

# Ingress (420 ps)
set ingress [get_ports {s_axis_tdata[*] s_axis_tuser[*] s_axis_tlast s_axis_tvalid}]
set_input_delay  {*}$core -max 420 $ingress
set_input_delay  {*}$core -min   0 $ingress
set_output_delay {*}$core -max 420 [get_ports s_axis_tready]
set_output_delay {*}$core -min   0 [get_ports s_axis_tready]

# Egress (380 ps)
set egress [get_ports {m_axis_tdata[*] m_axis_tuser m_axis_tlast m_axis_tvalid}]
set_output_delay {*}$core -max 380 $egress
set_output_delay {*}$core -min   0 $egress
set_input_delay  {*}$core -max 380 [get_ports m_axis_tready]
set_input_delay  {*}$core -min   0 [get_ports m_axis_tready]

# Through-bus (470 ps)
set_input_delay  {*}$core -max 470 [get_ports thru_in[*]]
set_input_delay  {*}$core -min   0 [get_ports thru_in[*]]
set_output_delay {*}$core -max 470 [get_ports thru_out[*]]
set_output_delay {*}$core -min   0 [get_ports thru_out[*]]

# LBT outcome (330 ps)
set lbt [get_ports {lbt_valid lbt_sector[*] lbt_fail[*]}]
set_input_delay  {*}$core -max 330 $lbt
set_input_delay  {*}$core -min   0 $lbt
set_output_delay {*}$core -max 330 [get_ports lbt_ready]
set_output_delay {*}$core -min   0 [get_ports lbt_ready]

# Core reset
# rst_n is asynchronous and reaches only its synchronizer here, so its delay
# into the first stage is bounded by one core period and hold is not checked.
# The input delay of 0 at the clock's edge, with no reference pin, only gives
# the timer a start for that bound. It is added, like the test delay that may
# follow, so that the file can be read again after the tree.
set_input_delay 0 -clock clk -add_delay [get_ports rst_n]
set_max_delay 943 -ignore_clock_latency -from [get_ports rst_n] -to [get_clocks clk]
set_false_path -hold -from [get_ports rst_n] -to [get_clocks clk]

# ============================================================================
# hclk interfaces
# ============================================================================

set bus [at_mean_arrival hclk]

# AHB-Lite slave and its reset (1.25 ns)
set ahb [get_ports -filter "direction == input" ahb_*]
set_input_delay  {*}$bus -max 1250 $ahb
set_input_delay  {*}$bus -min    0 $ahb

# The fabric reset also enters a core-clock synchronizer straight from the
# pin. Its bound counts from the pin's arrival, 1.25 ns after hclk, so it is
# one core period on top of the input delay.
set_max_delay 2193 -ignore_clock_latency -from [get_ports ahb_hresetn] -to [get_clocks clk]
set ahb [get_ports -filter "direction == output" ahb_*]
set_output_delay {*}$bus -max 1250 $ahb
set_output_delay {*}$bus -min    0 $ahb

# ============================================================================
# Crossings
# ============================================================================

# clk and hclk are asynchronous. Every path between them enters a synchronizer
# or is held by the four-phase handshake, so it is bounded to one core period
# without clock latency and has no hold check.
set_max_delay 943 -ignore_clock_latency -from [get_clocks clk]  -to [get_clocks hclk]
set_max_delay 943 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk]  -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
