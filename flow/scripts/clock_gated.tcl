# ============================================================================
# clock_gated.tcl : clock nets behind the top's clock gates, and their drive
# ============================================================================

# Every net from a clock gate's GCLK down to the registers, through the tree
# builder's buffers
proc clock_gated_nets { block } {
  set gated_nets {}
  foreach inst [$block getInsts] {
    if { ![string match ICG* [[$inst getMaster] getName]] } { continue }
    set nets [list [[$inst findITerm GCLK] getNet]]
    while { [llength $nets] > 0 } {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      if { $net == "NULL" } { continue }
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
  return $gated_nets
}

# Drivers one size up where a load's clock slew, the greatest over the
# loaded corners, is over limit_ps, with the parasitics in force. SS slews
# are about 1.5 times TT's in the kit's buffer tables but only 1.2 times on
# long routed wires, and sign-off's clock slew limit is 60 ps at TT. Returns
# the number of drivers swapped.
proc clock_gated_upsize { nets limit_ps label } {
  set next_size [dict create BUFx4 BUFx6f BUFx5 BUFx6f BUFx6f BUFx8 BUFx8 BUFx12 BUFx12 BUFx16f \
    ICGx1 ICGx2 ICGx2 ICGx3 ICGx3 ICGx4 ICGx4 ICGx5]
  set db [ord::get_db]
  set swaps {}
  foreach net $nets {
    set worst 0.0
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } { continue }
      set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      foreach property {slew_max_rise slew_max_fall} {
        set slew [get_property $pin $property]
        if { $slew != "" && $slew > $worst } { set worst $slew }
      }
    }
    if { $worst <= $limit_ps } { continue }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } { set driver [$iterm getInst] }
    }
    if { $driver == "NULL" } { continue }
    if { ![regexp {^([A-Za-z0-9]+)(_ASAP7_.*)$} [[$driver getMaster] getName] -> size suffix] } { continue }
    if { ![dict exists $next_size $size] } {
      puts [format "%s: clock slew %.1f ps on %s, and its driver %s is the largest" \
        $label $worst [$net getName] [[$driver getMaster] getName]]
      continue
    }
    set master [$db findMaster [dict get $next_size $size]$suffix]
    if { $master == "NULL" } { continue }
    puts [format "%s: clock slew %.1f ps on %s: %s to %s" \
      $label $worst [$net getName] [[$driver getMaster] getName] [$master getName]]
    lappend swaps $driver $master
  }
  # Swapped after all are measured, so that no swap's stale parasitics
  # enter another net's figure
  foreach {driver master} $swaps {
    $driver swapMaster $master
  }
  return [expr { [llength $swaps] / 2 }]
}
