# ============================================================================
# eco.tcl : post-route timing and electrical repair
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc

set start_seconds [clock seconds]
set block         [ord::get_db_block]
set eco_variant   [expr { [env_var_exists_and_non_empty ECO_VARIANT] ? $::env(ECO_VARIANT) : "eco" }]
set eco_results   [file join [file dirname $::env(RESULTS_DIR)] $eco_variant]
set eco_reports   [file join [file dirname $::env(REPORTS_DIR)] $eco_variant]
file mkdir $eco_results $eco_reports

# ============================================================================
# Procedures
# ============================================================================

# Timing and electrical figures from the parasitics read last
proc eco_figures { } {
  set figures [dict create]
  set clock_pins [all_registers -clock_pins]
  foreach corner $::env(CORNERS) {
    set scene [sta::find_scene $corner]
    dict set figures setup_wns_$corner [expr { [sta::worst_slack_scene $scene max] * 1e12 }]
    dict set figures setup_tns_$corner [expr { [sta::total_negative_slack_scene_cmd $scene max] * 1e12 }]
    dict set figures hold_wns_$corner  [expr { [sta::worst_slack_scene $scene min] * 1e12 }]
    set worst 0.0
    set over 0
    foreach pin $clock_pins {
      set pin_worst 0.0
      foreach vertex [$pin vertices] {
        foreach edge {rise fall} {
          set pin_worst [expr { max($pin_worst, [$vertex slew_scenes_string $edge [list $scene] max 0 3]) }]
        }
      }
      set worst [expr { max($worst, $pin_worst) }]
      if { $pin_worst > 60.0 } {
        incr over
      }
    }
    dict set figures clock_pin_slew_$corner $worst
    dict set figures clock_pins_over_60_$corner $over
  }
  dict set figures max_slew_violators [sta::max_slew_violation_count]
  dict set figures max_cap_violators  [sta::max_capacitance_violation_count]
  return $figures
}

# Pins of each net with their cell, place and orientation
proc eco_net_signatures { nets } {
  set signatures [dict create]
  foreach net $nets {
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
        [$inst getLocation] [$inst getOrient]]
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

proc eco_signal_nets { block } {
  set nets {}
  foreach net [$block getNets] {
    if { ![$net isSpecial] && [$net getSigType] ni {POWER GROUND} } {
      lappend nets $net
    }
  }
  return $nets
}

# A routed net held as special wiring, a copy of its own wire, is seen by
# the router as fixed metal and left alone. Its route guides are set aside
# meanwhile, because the router checks every net's guides against its pins,
# special or not (DRT-0218).
proc eco_hold_net { net } {
  set swire [odb::dbSWire_create $net ROUTED]
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set piece [odb::dbWirePathShape]
  $paths begin [$net getWire]
  while { [$paths getNextPath $path] } {
    while { [$paths getNextShape $piece] } {
      set shape [$piece cget -shape]
      if { ![$shape isVia] } {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] \
          [$shape xMax] [$shape yMax] NONE
      } elseif { [$shape getTechVia] != "NULL" } {
        set point [$piece cget -point]
        odb::dbSBox_create $swire [$shape getTechVia] [$point getX] [$point getY] NONE
      } else {
        set point [$piece cget -point]
        odb::dbSBox_create $swire [$shape getVia] [$point getX] [$point getY] NONE
      }
    }
  }
  set guides {}
  foreach guide [$net getGuides] {
    lappend guides [list [$guide getLayer] [$guide getViaLayer] [$guide getBox] \
      [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
  }
  dict set ::eco_guides [$net getName] $guides
  $net clearGuides
  $net setSpecial
}

proc eco_release_net { net } {
  if { ![$net isSpecial] } {
    return
  }
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
  foreach guide [dict get $::eco_guides [$net getName]] {
    lassign $guide layer via_layer box congested jumper to_term
    set copy [odb::dbGuide_create $net $layer $via_layer $box $congested]
    $copy setIsJumper $jumper
    $copy setIsConnectedToTerm $to_term
  }
  $net clearSpecial
}

# Whether a wire has a shape in one of the given bins
proc eco_wire_near { wire bins size } {
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set piece [odb::dbWirePathShape]
  $paths begin $wire
  while { [$paths getNextPath $path] } {
    while { [$paths getNextShape $piece] } {
      set shape [$piece cget -shape]
      for { set x [expr { [$shape xMin] / $size }] } { $x <= [$shape xMax] / $size } { incr x } {
        for { set y [expr { [$shape yMin] / $size }] } { $y <= [$shape yMax] / $size } { incr y } {
          if { [dict exists $bins $x,$y] } {
            return 1
          }
        }
      }
    }
  }
  return 0
}

# Detailed route; a pin left without access point (DRT-1231) gets its net
# released, cleared and routed again
proc eco_detailed_route { arguments log_file } {
  set block [ord::get_db_block]
  for { set attempt 1 } { 1 } { incr attempt } {
    if { ![catch { tee -file $log_file [list detailed_route {*}$arguments] } message] } {
      return
    }
    set stream [open $log_file]
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} [read $stream]]
    close $stream
    if { [llength $pins] == 0 || $attempt > 3 } {
      error "detailed_route failed: $message"
    }
    foreach {match pin} $pins {
      set iterm [$block findITerm $pin]
      set net [expr { $iterm == "NULL" ? "NULL" : [$iterm getNet] }]
      if { $net == "NULL" } {
        error "DRT-1231 on $pin, which has no net"
      }
      puts "ECO: DRT-1231 on $pin, wires of [$net getName] removed"
      eco_release_net $net
      if { [$net getWire] != "NULL" } {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
}

proc eco_write_outputs { results } {
  write_db $results/6_1_fill.odb
  write_sdc -no_timestamp $results/6_1_fill.sdc
  # ORFS makes 6_final.sdc from the route stage's SDC
  file copy -force $results/6_1_fill.sdc $results/5_route.sdc
}

# ============================================================================
# Starting point
# ============================================================================

foreach corner $::env(CORNERS) {
  log_cmd read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
set_propagated_clock [all_clocks]

set before [eco_figures]
report_check_types -max_slew -max_capacitance -violators > $eco_reports/6_eco_before_electrical.rpt
report_checks -path_delay max -group_path_count 20 -format end -digits 1 > $eco_reports/6_eco_before_setup.rpt
report_checks -path_delay min -group_path_count 20 -format end -digits 1 > $eco_reports/6_eco_before_hold.rpt
dict for {name value} $before {
  puts [format "ECO before %-28s %.1f" $name $value]
}

set needs_repair [expr { [dict get $before max_slew_violators] > 0 || [dict get $before max_cap_violators] > 0 }]
foreach corner $::env(CORNERS) {
  if { [dict get $before setup_wns_$corner] < 0 || [dict get $before hold_wns_$corner] < 0 } {
    set needs_repair 1
  }
}
if { !$needs_repair } {
  puts "ECO: no setup, hold, slew or capacitance violation at any corner, nothing to repair"
  eco_write_outputs $eco_results
  exit
}

# ============================================================================
# Clock trees held
# ============================================================================

# Clock nets and the tree's own cells are dont_touch. Flops and SRAMs are
# left free, because the resizer stops (RSZ-3006) on a net whose loads are
# dont_touch; every flop master is dont_use instead, so that no clock pin
# load changes.
set clock_nets {}
set clock_cells {}
foreach db_net [sta::find_all_clk_nets] {
  lappend clock_nets $db_net
  foreach iterm [$db_net getITerms] {
    set inst [$iterm getInst]
    if { ![[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock] } {
      lappend clock_cells $inst
    }
  }
}
set clock_cells [lsort -unique $clock_cells]
set clock_before [eco_net_signatures $clock_nets]
foreach object [concat $clock_nets $clock_cells] {
  $object setDoNotTouch 1
}
set flop_cells {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if { [$master isSequential] } {
      lappend flop_cells {*}[get_lib_cells -quiet */[$master getName]]
    }
  }
}
set_dont_use $flop_cells
puts "ECO: [llength $clock_nets] clock nets and [llength $clock_cells] tree cells held"

# ============================================================================
# Repair
# ============================================================================

remove_fillers
set instances_before [dict create]
foreach inst [$block getInsts] {
  dict set instances_before [$inst getName] [[$inst getMaster] getName]
}
set nets_before [eco_net_signatures [eco_signal_nets $block]]

# Edited nets are estimated from placement; the others keep the extracted
# parasitics read above
est::set_parasitics_src placement
set_dont_use $::env(DONT_USE_CELLS)

log_cmd global_route -start_incremental
repair_design_helper
repair_timing_helper -setup
repair_timing_helper -hold

# Legalize new and resized cells only
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [$inst getPlacementStatus] == "PLACED" && [dict exists $instances_before $name]
       && [dict get $instances_before $name] == [[$inst getMaster] getName] } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
log_cmd detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Cell changes
set added 0
set resized 0
set eco_cells {}
set instances_after [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  dict set instances_after $name $master
  if { ![dict exists $instances_before $name] } {
    incr added
    lappend eco_cells $inst
  } elseif { [dict get $instances_before $name] != $master } {
    incr resized
    lappend eco_cells $inst
  }
}
set removed 0
foreach name [dict keys $instances_before] {
  if { ![dict exists $instances_after $name] } {
    incr removed
  }
}
puts "ECO: $added cells added, $resized resized, $removed removed"

# Wires of nets whose pins changed or moved
set changed_nets {}
dict for {name signature} [eco_net_signatures [eco_signal_nets $block]] {
  if { ![dict exists $nets_before $name] || [dict get $nets_before $name] != $signature } {
    lappend changed_nets $name
    set wire [[$block findNet $name] getWire]
    if { $wire != "NULL" } {
      odb::dbWire_destroy $wire
    }
  }
}
puts "ECO: [llength $changed_nets] nets to route again"
log_cmd global_route -end_incremental -congestion_report_file $eco_reports/congestion_eco.rpt

# ============================================================================
# Detailed route
# ============================================================================

set route_arguments ""
append_env_var route_arguments dbProcessNode -db_process_node 1
append_env_var route_arguments OR_SEED -or_seed 1
append_env_var route_arguments OR_K -or_k 1
append_env_var route_arguments VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_arguments VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_arguments DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_arguments REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var route_arguments DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
append route_arguments " -verbose 1"
if { [env_var_exists_and_non_empty DETAILED_ROUTE_ARGS] } {
  set route_arguments $::env(DETAILED_ROUTE_ARGS)
}
set drc_report $eco_reports/5_route_drc.rpt
file delete $drc_report
set route_arguments [concat [list -output_drc $drc_report -output_maze $eco_results/maze.log] $route_arguments]
set route_log $eco_reports/6_eco_route.log

# Unchanged routed nets are held while the router runs. Left regular, the
# whole block was routed again in incremental mode, and the router grew past
# 27 GB within a fifth of its first pass on this partition. Signal nets
# with a shape in the 1 um bins on or next to a new or resized cell stay
# regular, so that the router can move them off the new pins. Clock nets
# are held.
set bin_size [$block getDbUnitsPerMicron]
set eco_bins [dict create]
foreach inst $eco_cells {
  set box [$inst getBBox]
  for { set x [expr { [$box xMin] / $bin_size - 1 }] } { $x <= [$box xMax] / $bin_size + 1 } { incr x } {
    for { set y [expr { [$box yMin] / $bin_size - 1 }] } { $y <= [$box yMax] / $bin_size + 1 } { incr y } {
      dict set eco_bins $x,$y 1
    }
  }
}
set ::eco_guides [dict create]
set held {}
set near 0
foreach net [eco_signal_nets $block] {
  if { [$net getWire] == "NULL" } {
    continue
  }
  if { ![dict exists $clock_before [$net getName]]
       && [eco_wire_near [$net getWire] $eco_bins $bin_size] } {
    incr near
    continue
  }
  eco_hold_net $net
  lappend held $net
}
puts "ECO: [llength $held] routed nets held, $near near the new cells left to the router"

eco_detailed_route $route_arguments $route_log
if { !$::env(SKIP_ANTENNA_REPAIR_POST_DRT) && [env_var_exists_and_non_empty MAX_REPAIR_ANTENNAS_ITER_DRT] } {
  set iteration 0
  while { [check_antennas] && $iteration < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT) } {
    if { ![repair_antennas] } {
      break
    }
    eco_detailed_route $route_arguments $route_log
    incr iteration
  }
}
foreach net $held {
  eco_release_net $net
}
set antenna_violations [check_antennas -report_file $eco_reports/drt_antennas.log]

set router_violations missing
if { [file exists $drc_report] } {
  set stream [open $drc_report]
  set router_violations [llength [regexp -all -inline -line {^\s*violation type:} [read $stream]]]
  close $stream
}
if { ![design_is_routed] } {
  error "ECO: nets left unrouted"
}

# Clock trees unchanged
set clock_changed {}
dict for {name signature} [eco_net_signatures $clock_nets] {
  if { [dict get $clock_before $name] != $signature } {
    lappend clock_changed $name
  }
}
if { [llength $clock_changed] > 0 } {
  error "ECO: clock nets changed: [lrange $clock_changed 0 19]"
}
puts "ECO: [llength $clock_nets] clock nets unchanged"
foreach object [concat $clock_nets $clock_cells] {
  $object setDoNotTouch 0
}

# ============================================================================
# Fill, extraction and result
# ============================================================================

log_cmd filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# Written ahead of extraction, which leaves its RC network in the database
eco_write_outputs $eco_results

define_process_corner -ext_model_index 0 X
log_cmd extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $eco_results/6_1_fill.spef
file delete $::env(DESIGN_NAME).totCap
foreach corner $::env(CORNERS) {
  log_cmd read_spef -corner $corner $eco_results/6_1_fill.spef
}

set after [eco_figures]
report_check_types -max_slew -max_capacitance -violators > $eco_reports/6_eco_after_electrical.rpt
report_checks -path_delay max -group_path_count 20 -format end -digits 1 > $eco_reports/6_eco_after_setup.rpt
report_checks -path_delay min -group_path_count 20 -format end -digits 1 > $eco_reports/6_eco_after_hold.rpt

# Before and after
puts [format "%-28s %12s %12s" figure before after]
dict for {name value} $before {
  puts [format "%-28s %12.1f %12.1f" $name $value [dict get $after $name]]
}
puts [format "%-28s %12s %12d" cells_added "" $added]
puts [format "%-28s %12s %12d" cells_resized "" $resized]
puts [format "%-28s %12s %12d" cells_removed "" $removed]
puts [format "%-28s %12s %12d" nets_rerouted "" [llength $changed_nets]]
puts [format "%-28s %12s %12s" router_violations "" $router_violations]
puts [format "%-28s %12s %12s" antenna_violations "" $antenna_violations]
puts [format "%-28s %12s %12d" eco_seconds "" [expr { [clock seconds] - $start_seconds }]]
