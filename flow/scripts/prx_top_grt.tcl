# ============================================================================
# prx_top_grt.tcl : top clock nets behind clock gates on default rules
# ============================================================================
# The egress FIFO's 64 gates each drive a subtree over the whole FIFO, and
# the tree builder gives each subtree's root a double-spaced rule. In R20
# and R21 those roots took most of the overflow where the FIFO stands, and
# global routing diverged. Every net behind a clock gate at the top routes
# on the default rule, at the cost of some clock slew (R23); the core and
# fabric trees keep the tree builder's rule.

set block [ord::get_db_block]
set released 0
set gated_nets {}
foreach inst [$block getInsts] {
  if { ![string match ICG* [[$inst getMaster] getName]] } { continue }
  set nets [list [[$inst findITerm GCLK] getNet]]
  while { [llength $nets] > 0 } {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if { $net == "NULL" } { continue }
    if { [$net getNonDefaultRule] != "NULL" } {
      $net setNonDefaultRule NULL
      incr released
    }
    lappend gated_nets $net
    foreach iterm [$net getITerms] {
      set load [$iterm getInst]
      if { ![$iterm isInputSignal] || $load == $inst } { continue }
      if { [[$load getMaster] isSequential] } { continue }
      foreach out [$load getITerms] {
        if { [$out isOutputSignal] && [$out getNet] != "NULL" } {
          lappend nets [$out getNet]
        }
      }
    }
  }
}
puts "Default rule on $released clock nets behind clock gates"

# Drivers one size up where a register's clock slew at SS is over
# CLOCK_GATED_SLEW. On the default rule 4 egress tag registers stood at
# 62.55 ps at TT against the 60 ps limit (R23); SS slews are about 1.5
# times TT's in the kit's buffer tables.
set next_size [dict create BUFx4 BUFx6f BUFx6f BUFx8 BUFx8 BUFx12 BUFx12 BUFx16f \
  ICGx1 ICGx2 ICGx2 ICGx3 ICGx3 ICGx4 ICGx4 ICGx5]
set db [ord::get_db]
estimate_parasitics -placement
set upsized 0
foreach net $gated_nets {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } { continue }
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    foreach property {slew_max_rise slew_max_fall} {
      set slew [get_property $pin $property]
      if { $slew != "" && $slew > $worst } { set worst $slew }
    }
  }
  if { $worst <= $::env(CLOCK_GATED_SLEW) } { continue }
  set driver "NULL"
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } { set driver [$iterm getInst] }
  }
  if { $driver == "NULL" } { continue }
  if { ![regexp {^([A-Za-z0-9]+)(_ASAP7_.*)$} [[$driver getMaster] getName] -> size suffix] } { continue }
  if { ![dict exists $next_size $size] } { continue }
  set master [$db findMaster [dict get $next_size $size]$suffix]
  if { $master == "NULL" } { continue }
  puts [format "Clock slew %.1f ps on %s: %s to %s" $worst [$net getName] [[$driver getMaster] getName] [$master getName]]
  $driver swapMaster $master
  incr upsized
}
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
