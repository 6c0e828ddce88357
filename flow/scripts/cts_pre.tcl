# ============================================================================
# cts_pre.tcl : clocks, SRAM and partition clock pins ready for CTS
# ============================================================================

# The tree builder stops on two clocks at one source (CTS-0114); the flow
# SDC puts clk and sclk on the same port. Keep the first, and read the SDC
# again once the tree is built.
set sources {}
foreach clock [all_clocks] {
  set source [lsort [lmap pin [get_property $clock sources] { get_full_name $pin }]]
  if { [lsearch -exact $sources $source] >= 0 } {
    delete_clock $clock
  } else {
    lappend sources $source
  }
}

source $::env(PRX_SCRIPTS)/sram_clock.tcl
sram_clock_detach $::env(RESULTS_DIR)/sram_clocks.txt

# The partitions' ideal latency from the flow SDC is for placement only
set part_clock_pins [get_pins -quiet u_part*/clk]
if { [llength $part_clock_pins] > 0 } {
  unset_clock_latency $part_clock_pins
}

# Clock port buffer
# A clock port that fans out to several multiplexers gets a buffer of its
# own beside its pin, before the partitions' multiplexer inputs are noted
# and the trees are built. R23 found the top's clk port wired straight to
# the multiplexers across the spine.
if { [env_var_exists_and_non_empty CLOCK_PORT_BUFFER] } {
  lassign $::env(CLOCK_PORT_BUFFER) port_name buffer_cell
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set pin_box [[lindex [[$block findBTerm $port_name] getBPins] 0] getBBox]
  set x [expr { min(max(([$pin_box xMin] + [$pin_box xMax]) / 2, [$core xMin]), [$core xMax]) }]
  set y [expr { min(max(([$pin_box yMin] + [$pin_box yMax]) / 2, [$core yMin]), [$core yMax]) }]
  insert_buffer -net [[[$block findBTerm $port_name] getNet] getName] -buffer_cell $buffer_cell \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name ${port_name}_port_buffer -net_name ${port_name}_buffered
  puts "Clock port $port_name buffered by $buffer_cell"
}

source $::env(PRX_SCRIPTS)/clock_balance.tcl
part_clock_detach $::env(RESULTS_DIR)/part_clocks.txt
