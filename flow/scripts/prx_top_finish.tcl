# ============================================================================
# prx_top_finish.tcl : sizing and metal ECO on the top's routed ECO result
# ============================================================================
# The ECO judges clock and signal slew before its full reroute, and nothing
# judges the new wires again: R50's sign-off run found 5 gated clock pins
# over 60 ps at TT and one split buffer input over 320 ps at SS. This stage
# judges the routed result on its own extraction, mends what is over and
# routes only the nets that changed, with those named in
# FINISH_REROUTE_NETS, in up to FINISH_PASSES passes.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PRX_SCRIPTS)/clock_gated.tcl

set start_time [clock seconds]
load_design 6_1_fill.odb 6_1_fill.sdc
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
set summary {}
lassign $::env(FINISH_SLEW_LIMIT) slew_limit slew_margin
set repeater_master [[ord::get_db] findMaster $::env(ECO_SLEW_BUFFER)]

proc finish_note { line } {
  puts $line
  lappend ::summary $line
}

proc finish_timing { title } {
  finish_note $title
  foreach corner $::env(CORNERS) {
    set scene [sta::find_scene $corner]
    finish_note [format "  %-6s setup %8.1f ps  hold %8.1f ps" $corner \
      [expr { [sta::worst_slack_scene $scene max] * 1e12 }] [expr { [sta::worst_slack_scene $scene min] * 1e12 }]]
  }
}

# Extraction in a session of its own, as in the ECO
proc finish_extract { stem } {
  write_db $stem.odb
  set stream [open $stem.tcl w]
  puts $stream "read_db $stem.odb"
  puts $stream "define_process_corner -ext_model_index 0 X"
  puts $stream "extract_parasitics -ext_model_file $::env(RCX_RULES)"
  puts $stream "write_spef $stem.spef"
  close $stream
  exec $::env(OPENROAD_EXE) -no_init -no_splash -threads $::env(NUM_CORES) -exit $stem.tcl >@ stdout 2>@ stderr
  file delete $stem.odb
  foreach corner $::env(CORNERS) {
    log_cmd read_spef -corner $corner $stem.spef
  }
}

proc finish_worst_slew { pin } {
  set worst 0.0
  foreach property {slew_max_rise slew_max_fall} {
    set slew [get_property $pin $property]
    if { $slew != "" && $slew > $worst } { set worst $slew }
  }
  return $worst
}

# Next stronger usable cell of the same family and threshold voltage
proc finish_stronger { master_name } {
  if { ![regexp {^(.+)x([0-9]+)f?_(ASAP7_75t_[A-Z]+)$} $master_name -> family drive vt] } {
    return ""
  }
  set best ""
  set best_size 0
  foreach cell [get_lib_cells */${family}x*_$vt] {
    set name [get_name $cell]
    if { ![regexp "^${family}x(\[0-9\]+)f?_$vt\$" $name -> size] || $size <= $drive } {
      continue
    }
    set usable 1
    foreach pattern $::env(DONT_USE_CELLS) {
      if { [string match $pattern $name] } { set usable 0 }
    }
    if { $usable && ($best == "" || $size < $best_size) } {
      set best $name
      set best_size $size
    }
  }
  return $best
}

# A repeater half way to a far load whose driver is already the largest;
# the loads nearer the repeater than the driver move behind it
proc finish_repeater { driver_iterm load_iterm name } {
  set block [ord::get_db_block]
  set net [$driver_iterm getNet]
  lassign [$driver_iterm getAvgXY] found driver_x driver_y
  lassign [$load_iterm getAvgXY] found load_x load_y
  set x [expr { ($driver_x + $load_x) / 2 }]
  set y [expr { ($driver_y + $load_y) / 2 }]
  set moved {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] || [[$iterm getInst] isDoNotTouch] } { continue }
    lassign [$iterm getAvgXY] found pin_x pin_y
    if { abs($pin_x - $x) + abs($pin_y - $y) < abs($pin_x - $driver_x) + abs($pin_y - $driver_y) } {
      lappend moved $iterm
    }
  }
  set repeater [odb::dbInst_create $block $::repeater_master $name]
  set buffered [odb::dbNet_create $block ${name}_net]
  foreach iterm $moved {
    $iterm disconnect
    $iterm connect $buffered
  }
  [$repeater findITerm A] connect $net
  [$repeater findITerm Y] connect $buffered
  foreach supply {VDD VSS} {
    [$repeater findITerm $supply] connect [$block findNet $supply]
  }
  $repeater setLocation $x $y
  $repeater setPlacementStatus PLACED
  return [list [$net getName] ${name}_net]
}

# Router arguments of the flow's detailed route step
set route_args [list -output_drc $::env(REPORTS_DIR)/6_finish_route_drc.rpt -verbose 1]
foreach {variable option} {dbProcessNode -db_process_node OR_SEED -or_seed OR_K -or_k
                           VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer
                           VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer DISABLE_VIA_GEN -disable_via_gen
                           REPAIR_PDN_VIA_LAYER -repair_pdn_vias
                           DETAILED_ROUTE_END_ITERATION -droute_end_iter} {
  append_env_var route_args $variable $option 1
}

# ============================================================================
# Passes: judge on the routed wires, mend, route what changed
# ============================================================================

# The hold repair below needs global-route estimates for the nets it
# changes, made before the extraction is read (EST-0104), as in the ECO
file mkdir $::env(OBJECTS_DIR)
log_cmd estimate_parasitics -global_routing
finish_extract $::env(OBJECTS_DIR)/6_finish
finish_timing "Before (extracted)"
set gated_nets [clock_gated_nets $block]

for { set pass 1 } { $pass <= $::env(FINISH_PASSES) } { incr pass } {
  set masters [dict create]
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  set rerouted {}
  remove_fillers

  # Gated clock leaves over FINISH_GATED_SLEW at SS. The wires are the same
  # at every corner, so a leaf's slew at TT is below its slew at SS, and
  # nearly equal where the wire dominates (g_entry[4] of R50: 63.9 ps at TT,
  # 67.9 ps at SS), so the limit at SS is sign-off's TT limit less a margin.
  # A driver more than 10 um from the centroid of its registers moves there,
  # since on R50's worst leaf a BUFx16f 25 um away from its 12 registers
  # switched in 17 ps and their pins still saw 64 ps at TT. The others go a
  # size up.
  set upsized {}
  set moves {}
  foreach net $gated_nets {
    set worst 0.0
    set x 0
    set y 0
    set sinks 0
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
        continue
      }
      set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      set worst [expr { max($worst, [finish_worst_slew $pin]) }]
      lassign [$iterm getAvgXY] found pin_x pin_y
      incr x $pin_x
      incr y $pin_y
      incr sinks
    }
    if { $worst <= $::env(FINISH_GATED_SLEW) || $driver == "NULL" || $sinks == 0 } {
      continue
    }
    set x [expr { $x / $sinks }]
    set y [expr { $y / $sinks }]
    lassign [$driver getLocation] driver_x driver_y
    if { abs($driver_x - $x) + abs($driver_y - $y) > 10 * [$block getDbUnitsPerMicron] } {
      finish_note [format "Pass %d: clock slew %.1f ps on %s, %s moved to its registers" $pass $worst \
        [$net getName] [$driver getName]]
      lappend moves $driver $x $y
    } else {
      lappend upsized $net
    }
  }
  set swapped [clock_gated_upsize $upsized $::env(FINISH_GATED_SLEW) "Pass $pass"]
  finish_note "Pass $pass: gated clock drivers moved [expr { [llength $moves] / 3 }], sized up $swapped"

  # Signal loads over the slew limit less the margin: the driver a size up,
  # or a repeater half way where the driver switches in under half the
  # load's slew, since the wire is then to blame (R50: eco_slew_buffer_1_3/A
  # at 339.8 ps at SS behind a BUFx16f 210 um away), or where it is the
  # largest of its family. The partitions' pins carry no slew limit in their
  # views, as sign-off judges them.
  set_max_transition [expr { $slew_limit * (1.0 - $slew_margin / 100.0) }] [current_design]
  set report_file $::env(OBJECTS_DIR)/6_finish_slew_$pass.rpt
  report_check_types -max_slew -violators > $report_file
  set_max_transition $slew_limit [current_design]
  set stream [open $report_file]
  set slew_report [read $stream]
  close $stream
  set repeaters 0
  set repeater_list {}
  set done {}
  foreach line [split $slew_report "\n"] {
    if { ![regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+(-[0-9.]+)\s+\(VIOLATED\)} $line -> pin_name] } {
      continue
    }
    set pin [get_pins -quiet $pin_name]
    set net [get_nets -quiet -of_objects $pin]
    if { $net == "" || [get_full_name $net] in $done
         || [[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock] } {
      continue
    }
    lappend done [get_full_name $net]
    if { [[sta::sta_to_db_net $net] getSigType] == "CLOCK" } {
      finish_note "Pass $pass: slew on $pin_name of clock net [get_full_name $net], left to the gated step"
      continue
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if { [llength $driver] != 1 } {
      finish_note "Pass $pass: slew on $pin_name, net [get_full_name $net] has no single cell driver"
      continue
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
    set stronger [finish_stronger [[$inst getMaster] getName]]
    if { $stronger != "" && ![[$inst getMaster] isSequential]
         && [finish_worst_slew $driver] >= [finish_worst_slew $pin] / 2.0 } {
      finish_note [format "Pass %d: slew %.1f ps on %s: %s %s to %s" $pass [finish_worst_slew $pin] $pin_name \
        [$inst getName] [[$inst getMaster] getName] $stronger]
      replace_cell [$inst getName] $stronger
      continue
    }
    set name finish_repeater_${pass}_$repeaters
    lappend repeater_list [sta::sta_to_db_pin $driver] [sta::sta_to_db_pin $pin] $name
    finish_note [format "Pass %d: slew %.1f ps on %s behind %s (%s): repeater %s" $pass \
      [finish_worst_slew $pin] $pin_name [$inst getName] [[$inst getMaster] getName] $name]
    incr repeaters
  }

  # The sized and moved leaves shift their registers' clocks after the ECO's
  # hold repair, whose margin the reroute had nearly used up in R50 (+2.8 ps
  # at FF), so hold is repaired again to the ECO's margin, on fresh
  # estimates for the changed nets (EST-0104 otherwise), as in the ECO
  log_cmd estimate_parasitics -placement
  log_cmd estimate_parasitics -global_routing
  foreach corner $::env(CORNERS) {
    log_cmd read_spef -corner $corner $::env(OBJECTS_DIR)/6_finish.spef
  }
  repair_timing_helper -hold

  # Moves and new cells only once incremental routing watches the database,
  # so that their nets get guides
  log_cmd global_route -start_incremental
  foreach {driver x y} $moves {
    $driver setLocation $x $y
    $driver setPlacementStatus PLACED
  }
  foreach {driver_iterm load_iterm name} $repeater_list {
    lappend rerouted {*}[finish_repeater $driver_iterm $load_iterm $name]
  }

  # Every net of a changed or new cell loses its wires, in the first pass
  # with the named ones, and only those cells may move in legalization
  if { $pass == 1 && [env_var_exists_and_non_empty FINISH_REROUTE_NETS] } {
    foreach name $::env(FINISH_REROUTE_NETS) {
      if { [$block findNet $name] == "NULL" } {
        error "FINISH_REROUTE_NETS names $name, which the design does not have"
      }
      if { $name ni $rerouted } { lappend rerouted $name }
    }
  }
  set held {}
  set changed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { [dict exists $masters $name]
         && [dict get $masters $name] == [list [[$inst getMaster] getName] {*}[$inst getLocation]] } {
      lappend held $inst [$inst getPlacementStatus]
      continue
    }
    incr changed
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net != "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getName] ni $rerouted } {
        lappend rerouted [$net getName]
      }
    }
  }
  finish_note "Pass $pass: cells changed $changed, nets routed again [llength $rerouted]"
  if { [llength $rerouted] == 0 } {
    log_cmd global_route -end_incremental
    log_cmd filler_placement $::env(FILL_CELLS)
    global_connect
    break
  }

  foreach {inst status} $held {
    $inst setPlacementStatus LOCKED
  }
  log_cmd detailed_placement -max_displacement {100 50}
  foreach {inst status} $held {
    $inst setPlacementStatus $status
  }
  check_placement -verbose
  log_cmd global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_finish.rpt
  # With FINISH_FULL_REROUTE every signal net loses its wires and is routed
  # again on its guides, as in the ECO: on R51's ECO result the router,
  # given the changed nets alone, stopped twice on DRT-1231 and still had
  # 1,189 violations after 66 minutes, where the ECO's full reroute of the
  # same database had ended clean in 33
  if { [env_var_exists_and_non_empty FINISH_FULL_REROUTE] && $::env(FINISH_FULL_REROUTE) } {
    set rerouted {}
    foreach net [$block getNets] {
      if { ![$net isSpecial] && [$net getSigType] ni {POWER GROUND} } {
        lappend rerouted [$net getName]
      }
    }
    finish_note "Pass $pass: every signal net routed again ([llength $rerouted] nets)"
  }
  # A moved cell can leave an untouched neighbour's pin without access
  # (DRT-1231), as in the ECO; that pin's net joins the rerouted ones
  for { set attempt 1 } { 1 } { incr attempt } {
    foreach name $rerouted {
      set net [$block findNet $name]
      if { $net != "NULL" && [$net getWire] != "NULL" } {
        odb::dbWire_destroy [$net getWire]
      }
    }
    utl::teeStringBegin
    set failed [catch { detailed_route {*}$route_args } message]
    set log [utl::teeStringEnd]
    if { !$failed } {
      break
    }
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $log]
    if { $attempt == 3 || [llength $pins] == 0 } {
      error "finish pass $pass: detailed routing failed: $message"
    }
    foreach {match pin} $pins {
      if { [string match PIN/* $pin] } {
        set term [$block findBTerm [string range $pin 4 end]]
      } else {
        set term [$block findITerm $pin]
      }
      if { $term != "NULL" && [$term getNet] != "NULL" && [[$term getNet] getName] ni $rerouted } {
        lappend rerouted [[$term getNet] getName]
      }
      finish_note "Pass $pass: pin $pin without access point, its net routed again"
    }
  }
  # Violations that the router leaves: the nets that the report names lose
  # their wires and are routed again, twice at most, as in the ECO
  for { set retry 0 } { 1 } { incr retry } {
    set violations 0
    set names {}
    set stream [open $::env(REPORTS_DIR)/6_finish_route_drc.rpt]
    foreach line [split [read $stream] "\n"] {
      if { [string match "violation type:*" [string trim $line]] } { incr violations }
      if { [regexp {^\s*srcs:(.*)$} $line -> sources] } {
        foreach {match name} [regexp -all -inline {net:(\S+)} $sources] {
          if { $name ni {VDD VSS} && $name ni $names } { lappend names $name }
        }
      }
    }
    close $stream
    finish_note "Pass $pass: router violations $violations"
    if { $violations == 0 || $retry == 2 } {
      break
    }
    finish_note "Pass $pass: [llength $names] nets of the violations routed again"
    foreach name $names {
      set net [$block findNet $name]
      if { $net != "NULL" && [$net getWire] != "NULL" } {
        odb::dbWire_destroy [$net getWire]
      }
    }
    if { [catch { detailed_route {*}$route_args } message] } {
      error "finish pass $pass: detailed routing of the violations' nets failed: $message"
    }
  }
  if { $violations > 0 } {
    error "finish pass $pass: detailed routing left $violations violations"
  }
  if { ![design_is_routed] } {
    error "finish pass $pass left unrouted nets"
  }
  log_cmd filler_placement $::env(FILL_CELLS)
  check_placement -verbose
  global_connect

  finish_extract $::env(OBJECTS_DIR)/6_finish
  finish_timing "After pass $pass (extracted)"
}

finish_note [format "Run time %.1f min" [expr { ([clock seconds] - $start_time) / 60.0 }]]
set stream [open $::env(REPORTS_DIR)/6_finish.rpt w]
puts $stream [join $summary "\n"]
close $stream
write_db $::env(RESULTS_DIR)/6_1_fill.odb
