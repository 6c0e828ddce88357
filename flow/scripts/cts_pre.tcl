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

source $::env(PRX_SCRIPTS)/clock_balance.tcl
part_clock_detach $::env(RESULTS_DIR)/part_clocks.txt
