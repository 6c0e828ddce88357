# ============================================================================
# prx_top_grt.tcl : top clock nets behind clock gates on default rules
# ============================================================================
# The egress FIFO's 64 gates each drive a subtree over the whole FIFO, and
# the tree builder gives each subtree's root a double-spaced rule. In R20
# and R21 those roots took most of the overflow where the FIFO stands, and
# global routing diverged. Every net behind a clock gate at the top routes
# on the default rule, at the cost of some clock slew (R23); the core and
# fabric trees keep the tree builder's rule.

source $::env(PRX_SCRIPTS)/clock_gated.tcl

set block [ord::get_db_block]
set gated_nets [clock_gated_nets $block]
set released 0
foreach net $gated_nets {
  if { [$net getNonDefaultRule] != "NULL" } {
    $net setNonDefaultRule NULL
    incr released
  }
}
puts "Default rule on $released clock nets behind clock gates"

# Drivers one size up where a register's clock slew at SS is over
# CLOCK_GATED_SLEW on placement estimates. On the default rule 4 egress tag
# registers stood at 62.55 ps at TT against the 60 ps limit (R23). The
# estimate reads short of the routed wires, and the ECO judges them again on
# the extraction.
estimate_parasitics -placement
set upsized [clock_gated_upsize $gated_nets $::env(CLOCK_GATED_SLEW) "Global route"]
puts "Upsized $upsized drivers of gated clock nets"

# The swaps leave their nets' placement parasitics stale, and the stock
# repair after global routing then stops with EST-0104 (R45)
if { $upsized > 0 } {
  estimate_parasitics -placement
}

# The stock repair after global routing places its repeaters on the wires,
# and those of the nets across the east channel can fall where its rows are
# cut. The detailed placer moves a cell at most 500 sites and 100 rows, so
# in R46 it could not place wire21029 (BUFx12f, on the 147 um net from
# place11648 to output538), which needed 31.6 um to reach a row piece.
# Every legalization in this stage may move a cell up to 100 um across and
# 50 um up or down (the argument is in microns).
if { [info commands ::prx_stock_detailed_placement] == "" } {
  rename ::detailed_placement ::prx_stock_detailed_placement
  proc ::detailed_placement { args } {
    if { [lsearch -exact $args -max_displacement] < 0 } {
      lappend args -max_displacement {100 50}
    }
    ::prx_stock_detailed_placement {*}$args
  }
}
