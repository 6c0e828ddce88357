# ============================================================================
# cts_post.tcl : trees trimmed and balanced, SRAM clocks, timing repair
# ============================================================================

source $::env(PRX_SCRIPTS)/sram_clock.tcl
source $::env(PRX_SCRIPTS)/clock_balance.tcl

clock_anchor_merge
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Register trees, timed in the mode that CLOCK_TRIM_CASE names
if { [env_var_exists_and_non_empty CLOCK_TRIM_CASE] } {
  lassign $::env(CLOCK_TRIM_CASE) port value
  set_case_analysis $value [get_ports $port]
}
foreach name $::env(CLOCK_TRIM_ROOTS) {
  set prefix clock_trim_[regsub -all {[^A-Za-z0-9]+} [string trim $name *] _]
  clock_trim_trunk_loads [clock_trim_root $name] $::env(CLOCK_LEAF_BUFFER) $prefix
}
if { [env_var_exists_and_non_empty CLOCK_TRIM_CASE] } {
  unset_case_analysis [get_ports $port]
}

# SRAMs on the register trees ahead of the trim, so that the trim times
# their taps. Attached after it, they made the branches behind two weak
# trim buffers 45 ps late.
sram_clock_attach $::env(RESULTS_DIR)/sram_clocks.txt $::env(SRAM_CLOCK_EARLY)

# Late leaves sized up, then early branches delayed and every leaf sized
# into the window
if { [env_var_exists_and_non_empty CLOCK_TRIM_CASE] } {
  set_case_analysis $value [get_ports $port]
}
foreach name $::env(CLOCK_TRIM_ROOTS) {
  set prefix clock_trim_[regsub -all {[^A-Za-z0-9]+} [string trim $name *] _]
  set root [clock_trim_root $name]
  clock_trim_late_units $root
  clock_trim_size $root $::env(CLOCK_SIZE_CELLS) late $prefix
  clock_trim_late_units $root
  set late [tcl::mathfunc::max {*}[lmap pin [clock_trim_sinks $root] { clock_trim_arrival $pin }]]
  clock_trim_tree $root $::env(CLOCK_TRIM_WINDOW) $::env(CLOCK_TRIM_BUFFER) $::env(CLOCK_TRIM_STEP) $prefix
  clock_trim_size $root $::env(CLOCK_SIZE_CELLS) fit $prefix $late $::env(CLOCK_TRIM_WINDOW)
  clock_trim_late_units $root
}
if { [env_var_exists_and_non_empty CLOCK_TRIM_CASE] } {
  unset_case_analysis [get_ports $port]
}

# Partitions against the top's trees
if { [env_var_exists_and_non_empty PART_CLOCK_INSERTION] } {
  top_clock_balance $::env(RESULTS_DIR)/part_clocks.txt $::env(PART_CLOCK_INSERTION) \
    $::env(PART_CLOCK_BUFFER) $::env(CLOCK_DELAY_BUFFER) $::env(CLOCK_BALANCE_TOLERANCE)
}

# Forwarded shift clock on the core tree, timed in shift
if { [env_var_exists_and_non_empty FORWARDED_CLOCK_PORT] } {
  set_case_analysis 1 [get_ports test_mode]
  set root [clock_trim_root *u_clk_mux_core.u_cell]
  forwarded_clock_tap $::env(FORWARDED_CLOCK_PORT) $root [clock_trim_sinks $root] \
    $::env(FORWARDED_CLOCK_LAG) $::env(CLOCK_DELAY_BUFFER)
  unset_case_analysis [get_ports test_mode]
}

# SRAMs brought back to their lead on the finished trees
sram_clock_settle $::env(RESULTS_DIR)/sram_clocks.txt $::env(SRAM_CLOCK_EARLY) $::env(CLOCK_DELAY_BUFFER)

orfs_write_db $::env(RESULTS_DIR)/4_1_cts_trees.odb

# The stock repair after the tree is skipped, so that it sees the SRAMs on
# their taps and the port budgets that follow the tree
set ::clock_tree_built 1
source $::env(PRX_FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# SRAM inputs are repaired for hold against 40 ps instead of 8 ps, here and
# after global routing. Their clock taps are chosen on estimated wires,
# which routing moved by up to 80 ps: in R14 u_cov0's inputs met hold with
# the margin at the tree and missed it by 19.7 ps at FF once routed.
#
# A pin's uncertainty replaces its clock's for both checks, so the pins get
# the core clock's 30 ps of setup uncertainty as well. With the hold value
# alone their setup went unmargined, and the flow read -5.2 ps on a BIST
# write path that sign-off read at -35.2 ps (R27). Shift paths into the
# SRAMs then take 30 ps instead of 300 ps, against a 10 ns period.
set sram_clock_pins [get_pins -quiet *u_macro/clk]
if { [llength $sram_clock_pins] > 0 } {
  set_clock_uncertainty -setup 30 $sram_clock_pins
  set_clock_uncertainty -hold 40 $sram_clock_pins
}

# Hold misses before repair, by kind of endpoint
set misses [dict create sram 0 scan_in 0 data 0 other 0]
foreach path [find_timing_paths -path_delay min -slack_max 0 -group_path_count 100000 -endpoint_path_count 1] {
  set pin [get_full_name [get_property $path endpoint]]
  if { [string match *u_macro/* $pin] } {
    dict incr misses sram
  } elseif { [string match */SI $pin] } {
    dict incr misses scan_in
  } elseif { [string match */D $pin] } {
    dict incr misses data
  } else {
    dict incr misses other
  }
}
puts "Hold misses before repair: $misses"

repair_timing_helper
detailed_placement
