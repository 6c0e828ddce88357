# ============================================================================
# grt_post.tcl : register trees resized on global-route parasitics
# ============================================================================
# The trees are trimmed on wires estimated at the M5 rate, but global
# routing applies the clock layers to the trunk only: leaf nets are routed
# on M2 and M3, and long level nets pick up vias and detours. The branch
# that feeds the leaves between u_cov1 and u_weight then came about 13 ps
# later than estimated, against 6 ps for the rest, and set the late end.
# Here the buffers that feed the late leaves are sized up on the routed
# parasitics.

if { ![env_var_exists_and_non_empty CLOCK_ROUTED_TRIM_ROOTS] } {
  return
}

source $::env(PRX_SCRIPTS)/clock_balance.tcl
source $::env(PRX_SCRIPTS)/clock_arrivals.tcl

# The buffer above a leaf, where its output net feeds only leaves
proc clock_route_parent { leaf } {
  set block [ord::get_db_block]
  set net [[[$block findInst $leaf] findITerm A] getNet]
  set driver [clock_trim_driver $net]
  if { $driver == "NULL" || ![regexp {^BUF} [[$driver getMaster] getName]] } {
    return ""
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set output [clock_trim_output $inst]
    # The tree builder's dummy loads have no output
    if { ![$iterm isInputSignal] || $output == "NULL" } {
      continue
    }
    if { ![regexp {^BUF} [[$inst getMaster] getName]] } {
      return ""
    }
    foreach load [[$output getNet] getITerms] {
      set master [[$load getInst] getMaster]
      if { [$load isInputSignal] && [clock_trim_is_tree_cell $master] && [clock_trim_output [$load getInst]] != "NULL" } {
        return ""
      }
    }
  }
  return [$driver getName]
}

proc clock_route_times { registers } {
  estimate_parasitics -global_routing
  return [clock_trim_unit_times $registers]
}

# The buffers above the late leaves take, one at a time, the stronger cell
# that brings the latest register below them earliest, without taking any
# of them below the tree's early end. Each cell is timed on routed
# parasitics estimated again, since a resized cell's nets lose theirs until
# the next estimate. The leaves themselves gained under 1 ps this way.
proc clock_route_size { root cells prefix { margin 3.0 } { rounds 4 } } {
  set block [ord::get_db_block]
  set resized 0
  for { set round 0 } { $round < $rounds } { incr round } {
    estimate_parasitics -global_routing
    set values [lmap pin [clock_trim_sinks $root] { clock_trim_arrival $pin }]
    set mark [tcl::mathfunc::max {*}$values]
    set floor [tcl::mathfunc::min {*}$values]

    set names {}
    foreach unit [clock_trim_units $root] {
      lassign $unit delay_pins registers kind
      if { $kind == "leaf" && [lindex [clock_trim_unit_times $registers] 1] >= $mark - $margin } {
        set parent [clock_route_parent [file dirname [lindex $delay_pins 0]]]
        if { $parent != "" && [lsearch -exact $names $parent] < 0 } {
          lappend names $parent
        }
      }
    }

    set changed 0
    foreach name $names {
      set inst [$block findInst $name]
      set scope [clock_trim_sinks [[$inst findITerm A] getNet]]
      set original [[$inst getMaster] getName]
      lassign [clock_route_times $scope] first_original last_original
      set best $original
      set best_last $last_original
      foreach cell [lrange $cells [expr { [lsearch -exact $cells $original] + 1 }] end] {
        replace_cell $name $cell
        lassign [clock_route_times $scope] first last
        if { $first >= $floor && $last < $best_last - 0.5 } {
          set best $cell
          set best_last $last
        }
      }
      replace_cell $name $best
      if { $best != $original } {
        puts [format "  %s %s to %s, latest register below its input %.1f to %.1f ps" \
          $name $original $best $last_original $best_last]
        incr changed
      }
    }
    incr resized $changed
    estimate_parasitics -global_routing
    set values [lmap pin [clock_trim_sinks $root] { clock_trim_arrival $pin }]
    set new_mark [tcl::mathfunc::max {*}$values]
    puts [format "Clock route trim %s round %d: %d of %d late buffers resized, registers at %.1f to %.1f ps" \
      $prefix $round $changed [llength $names] [tcl::mathfunc::min {*}$values] $new_mark]
    if { $changed == 0 || $new_mark > $mark - 0.5 } {
      break
    }
  }
  return $resized
}

# Trees resized in the mode that CLOCK_TRIM_CASE names
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
clock_arrivals "after global routing"
if { [env_var_exists_and_non_empty CLOCK_TRIM_CASE] } {
  lassign $::env(CLOCK_TRIM_CASE) port value
  set_case_analysis $value [get_ports $port]
}
set resized 0
foreach name $::env(CLOCK_ROUTED_TRIM_ROOTS) {
  set prefix clock_route_[regsub -all {[^A-Za-z0-9]+} [string trim $name *] _]
  incr resized [clock_route_size [clock_trim_root $name] $::env(CLOCK_SIZE_CELLS) $prefix]
}
if { [env_var_exists_and_non_empty CLOCK_TRIM_CASE] } {
  unset_case_analysis [get_ports $port]
}

# Resized cells legalized and their nets routed again. Timing is not
# repaired again here: repair_timing stopped with EST-0104 after the
# resizing, so the worst slacks are printed for the log.
if { $resized > 0 } {
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_clock_trim.rpt
}
estimate_parasitics -global_routing
clock_arrivals "after the routed trim"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
