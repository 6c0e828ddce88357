# ============================================================================
# eco.tcl : timing repair and reroute of a routed level
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl

set ::start_time [clock seconds]
set base_variant [expr { [env_var_exists_and_non_empty ECO_BASE_VARIANT] ? $::env(ECO_BASE_VARIANT) : "base" }]
if { $base_variant == $::env(FLOW_VARIANT) } {
  error "ECO must write a variant other than its base $base_variant"
}
set base_dir [file join [file dirname $::env(RESULTS_DIR)] $base_variant]
foreach name {6_1_fill.odb 6_1_fill.sdc 6_final.sdc 6_eco-failed.odb} {
  file delete -force $::env(RESULTS_DIR)/$name
}
foreach name {6_final.odb 6_final.sdc 6_final.spef} {
  if { ![file exists $base_dir/$name] } {
    error "ECO input $base_dir/$name is missing"
  }
}
if { ![env_var_exists_and_non_empty RCX_RULES] } {
  error "ECO needs RCX_RULES to extract the repaired design"
}

# ============================================================================
# Procedures
# ============================================================================

# Every input port reaches its logic through a buffer of its own. Scan
# stitching joins scan_in to its chain's first flip-flop, and repair may
# take the port buffer out again (scan_in[3] of R32 met its flip-flop
# directly), which the sign-off electrical check fails.
proc eco_port_buffers { } {
  set block [ord::get_db_block]
  set count 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if { [$bterm getIoType] != "INPUT" || $net == "NULL" || [$net getSigType] != "SIGNAL" } {
      continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] } {
        lappend loads $iterm
      }
    }
    if { [llength $loads] == 0 } {
      continue
    }
    if { [llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]] } {
      continue
    }
    # insert_buffer leaves a port net with one load as it is, so the buffer
    # is made in the database
    set box [$bterm getBBox]
    set name [regsub -all {[^A-Za-z0-9]+} [$bterm getName] _]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] eco_port_buffer_$name]
    set buffered [odb::dbNet_create $block eco_port_${name}_net]
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $buffered
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $buffered
    $buffer setLocation [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]
    $buffer setPlacementStatus PLACED

    # Supplies first, since global_connect leaves a dont_touch cell alone
    # (its pins stayed on no net in the ECO run after R35)
    foreach supply {VDD VSS} {
      [$buffer findITerm $supply] connect [$block findNet $supply]
    }

    # Setup repair would take the buffer out again
    set_dont_touch [get_cells eco_port_buffer_$name]
    puts "ECO port buffer for [$bterm getName], [llength $loads] loads"
    incr count
  }
  return $count
}

proc eco_figures { } {
  set figures [dict create]
  foreach corner $::env(CORNERS) {
    set scene [sta::find_scene $corner]
    foreach {kind min_max} {setup max hold min} {
      dict set figures $corner $kind wns [expr { [sta::worst_slack_scene $scene $min_max] * 1e12 }]
      dict set figures $corner $kind tns [expr { [sta::total_negative_slack_scene_cmd $scene $min_max] * 1e12 }]
    }
  }
  return $figures
}

proc eco_figure_lines { title figures } {
  set lines [list $title [format "  %-8s %-6s %10s %12s" corner check wns_ps tns_ps]]
  dict for {corner kinds} $figures {
    dict for {kind values} $kinds {
      lappend lines [format "  %-8s %-6s %10.1f %12.1f" $corner $kind [dict get $values wns] \
        [dict get $values tns]]
    }
  }
  return $lines
}

proc eco_violated { figures } {
  dict for {corner kinds} $figures {
    dict for {kind values} $kinds {
      if { [dict get $values wns] < 0 } {
        return 1
      }
    }
  }
  return 0
}

# Masters of one outline and pin shapes, such as the Vt flavours of a cell,
# share the name of the first seen, so that a Vt swap keeps its wires
proc eco_footprint { master } {
  set name [$master getName]
  if { ![dict exists $::eco_footprints $name] } {
    set shape [list [$master getWidth] [$master getHeight]]
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          set layer [$box getTechLayer]
          lappend shape [list [$mterm getName] [expr { $layer == "NULL" ? "via" : [$layer getName] }] \
            [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
    if { ![dict exists $::eco_shapes $shape] } {
      dict set ::eco_shapes $shape $name
    }
    dict set ::eco_footprints $name [dict get $::eco_shapes $shape]
  }
  return [dict get $::eco_footprints $name]
}
set ::eco_footprints [dict create]
set ::eco_shapes [dict create]

# Cells by master and location, signal nets by their pins' footprints
proc eco_snapshot { block } {
  set cells [dict create]
  set places [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set place [list {*}[$inst getLocation] [$inst getOrient]]
    dict set cells [$inst getName] [list [$master getName] {*}$place]
    dict set places [$inst getName] [list [eco_footprint $master] {*}$place]
  }
  set nets [dict create]
  foreach net [$block getNets] {
    if { [$net isSpecial] || [$net getSigType] in {POWER GROUND} } {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set name [[$iterm getInst] getName]
      lappend pins [list $name [[$iterm getMTerm] getName] [dict get $places $name]]
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    dict set nets [$net getName] [lsort $pins]
  }
  return [list $cells $nets]
}

# Extraction in a session of its own, since extract_parasitics rewrites the
# wires it reads and drops their patch shapes, which leaves V1 enclosure
# errors (V1.M2.EN.2) in the GDS.
proc eco_extract { round } {
  set stem $::env(OBJECTS_DIR)/6_eco_$round
  write_db $stem.odb
  set stream [open $stem.tcl w]
  puts $stream "read_db $stem.odb"
  puts $stream "define_process_corner -ext_model_index 0 X"
  puts $stream "extract_parasitics -ext_model_file $::env(RCX_RULES)"
  puts $stream "write_spef $stem.spef"
  close $stream
  exec $::env(OPENROAD_EXE) -no_init -no_splash -threads $::env(NUM_CORES) -exit $stem.tcl >@ stdout 2>@ stderr
  file delete $stem.odb
  return $stem.spef
}

proc eco_read_spef { spef_file } {
  foreach corner $::env(CORNERS) {
    log_cmd read_spef -corner $corner $spef_file
  }
}

proc eco_drc_count { drc_report } {
  if { ![file exists $drc_report] } {
    error "detailed routing wrote no report $drc_report"
  }
  set count 0
  set stream [open $drc_report]
  foreach line [split [read $stream] "\n"] {
    if { [string match "violation type:*" [string trim $line]] } {
      incr count
    }
  }
  close $stream
  return $count
}

# Summary with run time and peak memory, in the log and the report
proc eco_report { verdict } {
  set stream [open /proc/[pid]/status]
  regexp {VmHWM:\s+(\d+)} [read $stream] -> peak_kb
  close $stream
  lappend ::summary [format "Run time %.1f min, peak memory %.2f GB" \
    [expr { ([clock seconds] - $::start_time) / 60.0 }] [expr { $peak_kb / 1048576.0 }]] $verdict
  set stream [open $::env(REPORTS_DIR)/6_eco.rpt w]
  puts $stream [join $::summary "\n"]
  close $stream
  puts [join [lrange $::summary end-1 end] "\n"]
}

proc eco_fail { message } {
  eco_report "ECO failed: $message"
  write_db $::env(RESULTS_DIR)/6_eco-failed.odb
  error $message
}

proc eco_pin_slew { pin } {
  set worst 0.0
  foreach property {slew_max_rise slew_max_fall} {
    set slew [get_property $pin $property]
    if { $slew != "" && $slew > $worst } {
      set worst $slew
    }
  }
  return $worst
}

# Drivers of nets whose slew comes within the margin of the limit are sized
# up in their own family, a step at a time. Long broadcast nets to the
# partitions (coef_data, in_tag) came out of routing up to 10% over the
# limit at SS although repair_design had a 20% margin on estimated wires,
# and repair_design itself cannot run here: it builds trees from the
# incremental guides and stopped with RSZ-0074. The tighter limit is set
# only in this session.
proc eco_slew_candidates { master_name } {
  if { ![regexp {^(.+)x([0-9]+)(f?)_(ASAP7_75t_[A-Z]+)$} $master_name -> family drive suffix vt] } {
    return {}
  }
  set candidates {}
  foreach cell [get_lib_cells */${family}x*_$vt] {
    set name [get_name $cell]
    if { ![regexp "^${family}x(\[0-9\]+)(f?)_$vt\$" $name -> size] || $size <= $drive } {
      continue
    }
    set usable 1
    foreach pattern $::env(DONT_USE_CELLS) {
      if { [string match $pattern $name] } {
        set usable 0
      }
    }
    if { $usable && [lsearch -exact -index 1 $candidates $name] < 0 } {
      lappend candidates [list $size $name]
    }
  }
  return [lmap item [lsort -integer -index 0 $candidates] { lindex $item 1 }]
}

# A net of the clock tree is the tree's to mend: R49's top split
# clknet_4_0_0_clk_core_regs, a trunk net with one data load, and left its
# new buffer's input at 695 ps
proc eco_is_clock_net { net } {
  set db_net [sta::sta_to_db_net $net]
  return [expr { $db_net != "NULL" && [$db_net getSigType] == "CLOCK" }]
}

proc eco_slew_repair { limit_ps margin_pct { rounds 1 } } {
  set block [ord::get_db_block]
  set_max_transition [expr { $limit_ps * (1.0 - $margin_pct / 100.0) }] [current_design]
  set resized 0
  for { set round 0 } { $round < $rounds } { incr round } {
    set report_file $::env(OBJECTS_DIR)/eco_slew.rpt
    report_check_types -max_slew -violators > $report_file
    set stream [open $report_file]
    set report [read $stream]
    close $stream
    set drivers {}
    foreach line [split $report "\n"] {
      if { ![regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+(-[0-9.]+)\s+\(VIOLATED\)} $line -> pin_name] } {
        continue
      }
      set pin [get_pins -quiet $pin_name]
      if { $pin == "" } {
        continue
      }
      set net [get_nets -quiet -of_objects $pin]
      if { $net == "" } {
        continue
      }
      if { [eco_is_clock_net $net] } {
        puts "ECO slew: $pin_name on clock net [get_full_name $net] left to the tree"
        continue
      }
      foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
        # A fast driver is left to the split
        if { [eco_pin_slew $driver] <= $limit_ps * (1.0 - $margin_pct / 100.0) / 2.0 } {
          continue
        }
        set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
        if { $inst != "NULL" && [lsearch -exact $drivers $inst] < 0 } {
          lappend drivers $inst
        }
      }
    }
    set changed 0
    foreach inst $drivers {
      set name [$inst getName]
      if { [[$inst getMaster] isBlock] || [[$inst getMaster] isSequential] } {
        continue
      }
      set original [[$inst getMaster] getName]
      set candidates [eco_slew_candidates $original]
      if { [llength $candidates] == 0 } {
        puts "ECO slew: $name ($original) has no stronger cell"
        continue
      }
      replace_cell $name [lindex $candidates 0]
      puts "ECO slew: $name $original to [lindex $candidates 0]"
      incr changed
    }
    incr resized $changed
    if { $changed == 0 } {
      break
    }
  }
  set_max_transition $limit_ps [current_design]
  return $resized
}

# A cell's origin, or a block pin's own location
proc eco_load_location { iterm } {
  set inst [$iterm getInst]
  if { [[$inst getMaster] isBlock] } {
    lassign [$iterm getAvgXY] found x y
    return [list $x $y]
  }
  return [$inst getLocation]
}

# Long nets whose driver switches fast but whose far loads break the slew
# limit get a buffer among those loads. Sizing the driver cannot mend them:
# in R45's sign-off run place13016 (BUFx10) switched in 42 ps, and its loads
# 100 um away over M2 and M3 saw 353 ps. The buffers are made in the
# database because insert_buffer stops with EST-0104 once a SPEF is read,
# and only once incremental routing watches the database, so that their
# nets get guides.
proc eco_slew_split { round limit_ps margin_pct buffer_cell } {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer_cell]
  if { $master == "NULL" } {
    error "ECO slew split: no cell $buffer_cell"
  }
  set threshold [expr { $limit_ps * (1.0 - $margin_pct / 100.0) }]
  set_max_transition $threshold [current_design]
  set report_file $::env(OBJECTS_DIR)/eco_slew_split_$round.rpt
  report_check_types -max_slew -violators > $report_file
  set_max_transition $limit_ps [current_design]
  set stream [open $report_file]
  set report [read $stream]
  close $stream

  set nets {}
  foreach line [split $report "\n"] {
    if { [regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+(-[0-9.]+)\s+\(VIOLATED\)} $line -> pin_name] } {
      set pin [get_pins -quiet $pin_name]
      if { $pin != "" } {
        set net [get_nets -quiet -of_objects $pin]
        if { $net != "" && [lsearch -exact $nets [get_full_name $net]] < 0 } {
          lappend nets [get_full_name $net]
        }
      }
    }
  }

  set count 0
  foreach net_name $nets {
    set net [get_nets $net_name]
    if { [eco_is_clock_net $net] } {
      puts "ECO slew split: clock net $net_name left to the tree"
      continue
    }
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    if { [llength $drivers] != 1 || [llength [get_ports -quiet -of_objects $net]] > 0 } {
      continue
    }
    set driver_slew [eco_pin_slew $drivers]
    if { $driver_slew > $threshold / 2.0 } {
      continue
    }

    # The far loads, those past half way from the driver's slew to the limit.
    # A load on a dont_touch cell, such as an earlier round's split buffer,
    # stays on its net: moving it stops the round with ODB-0370, as the
    # top's second round did in R49 on eco_slew_buffer_1_0.
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    set far {}
    set x 0
    set y 0
    foreach pin $loads {
      set iterm [sta::sta_to_db_pin $pin]
      if { [[$iterm getInst] isDoNotTouch] } {
        puts "ECO slew split: [get_full_name $pin] of $net_name is dont_touch and stays on the net"
        continue
      }
      if { [eco_pin_slew $pin] > ($threshold + $driver_slew) / 2.0 } {
        lappend far $iterm
        lassign [eco_load_location $iterm] load_x load_y
        incr x $load_x
        incr y $load_y
      }
    }
    if { [llength $far] == 0 || [llength $far] == [llength $loads] } {
      continue
    }

    # The buffer goes to the far load nearest their centroid, since the
    # centroid itself may lie on a macro or in a channel without rows
    set x [expr { $x / [llength $far] }]
    set y [expr { $y / [llength $far] }]
    set best ""
    foreach iterm $far {
      lassign [eco_load_location $iterm] load_x load_y
      set distance [expr { abs($load_x - $x) + abs($load_y - $y) }]
      if { $best == "" || $distance < [lindex $best 0] } {
        set best [list $distance $load_x $load_y]
      }
    }
    set db_net [[lindex $far 0] getNet]
    set name eco_slew_buffer_${round}_$count
    set buffer [odb::dbInst_create $block $master $name]
    set buffered [odb::dbNet_create $block eco_slew_net_${round}_$count]
    foreach iterm $far {
      $iterm disconnect
      $iterm connect $buffered
    }
    [$buffer findITerm A] connect $db_net
    [$buffer findITerm Y] connect $buffered
    $buffer setLocation [lindex $best 1] [lindex $best 2]
    $buffer setPlacementStatus PLACED
    foreach supply {VDD VSS} {
      [$buffer findITerm $supply] connect [$block findNet $supply]
    }
    set_dont_touch [get_cells $name]
    puts [format "ECO slew split: %s (driver %.1f ps), %d of %d loads behind %s" $net_name \
      $driver_slew [llength $far] [llength $loads] $name]
    incr count
  }
  return $count
}

# Router arguments of the flow's detailed route step. The report keeps the
# stage's name, since the final report counts violations from it.
proc eco_route_args { } {
  set args ""
  append_env_var args dbProcessNode -db_process_node 1
  append_env_var args OR_SEED -or_seed 1
  append_env_var args OR_K -or_k 1
  append_env_var args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  append_env_var args DISABLE_VIA_GEN -disable_via_gen 0
  append_env_var args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
  append_env_var args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
  append args " -verbose 1"
  if { [env_var_exists_and_non_empty DETAILED_ROUTE_ARGS] } {
    set args $::env(DETAILED_ROUTE_ARGS)
  }
  return [concat [list -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt \
    -output_maze $::env(RESULTS_DIR)/maze.log] $args]
}

# An untouched net next to a changed cell can stop the router with DRT-1231
# (a pin without access point). The named pins' nets lose their wires too,
# and the router runs again. The stopped run leaves part of its wiring in
# the database, which the next run took as fixed: in the partition's ECO
# after R45 it stalled at 456 violations from its 4th iteration on. So every
# net that the round reroutes loses its wires again before the next run.
proc eco_destroy_wires { block names } {
  foreach name $names {
    set net [$block findNet $name]
    if { $net != "NULL" && [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

proc eco_detailed_route { block rerouted } {
  for { set attempt 1 } { $attempt <= 3 } { incr attempt } {
    utl::teeStringBegin
    set failed [catch { detailed_route {*}[eco_route_args] } message]
    set log [utl::teeStringEnd]
    if { !$failed } {
      return
    }
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $log]
    if { [llength $pins] == 0 } {
      eco_fail "detailed routing failed: $message"
    }
    foreach {match pin} $pins {
      if { [string match PIN/* $pin] } {
        set net [[$block findBTerm [string range $pin 4 end]] getNet]
      } else {
        set net [[$block findITerm $pin] getNet]
      }
      if { [lsearch -exact $rerouted [$net getName]] < 0 } {
        lappend rerouted [$net getName]
      }
      puts "ECO: pin $pin without access point, wires of [$net getName] removed"
    }
    eco_destroy_wires $block $rerouted
  }
  eco_fail "detailed routing still finds pins without access point"
}

# Signal nets that the router's report names in a violation
proc eco_drc_nets { drc_report } {
  set names {}
  set stream [open $drc_report]
  foreach line [split [read $stream] "\n"] {
    if { [regexp {^\s*srcs:(.*)$} $line -> sources] } {
      foreach {match name} [regexp -all -inline {net:(\S+)} $sources] {
        if { $name ni {VDD VSS} && [lsearch -exact $names $name] < 0 } {
          lappend names $name
        }
      }
    }
  }
  close $stream
  return $names
}

# ============================================================================
# Base design
# ============================================================================

# load_design reads from this variant's results folder
load_design ../$base_variant/6_final.odb ../$base_variant/6_final.sdc
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
if { [env_var_exists_and_non_empty DONT_USE_CELLS] } {
  set_dont_use $::env(DONT_USE_CELLS)
}
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)

# Steps of one level only, such as the top's test-mode hold and clock pins
if { [env_var_exists_and_non_empty ECO_LEVEL_TCL] } {
  source $::env(PRX_SCRIPTS)/$::env(ECO_LEVEL_TCL)
}

set spef_file $base_dir/6_final.spef
set rounds [expr { [env_var_exists_and_non_empty ECO_ROUNDS] ? $::env(ECO_ROUNDS) : 2 }]
set ::summary {}

# ============================================================================
# Rounds
# ============================================================================

for { set round 1 } { $round <= $rounds } { incr round } {
  remove_fillers
  lassign [eco_snapshot $block] old_cells old_nets

  # Repair needs global-route estimates for the nets it changes, and these
  # must be made before the extracted parasitics are read, else repair_timing
  # stops with EST-0104 or RSZ-0074. The SPEF then covers every other net.
  log_cmd estimate_parasitics -global_routing
  eco_read_spef $spef_file
  set before [eco_figures]
  if { $round == 1 } {
    set base_figures $before
  }
  set lines [eco_figure_lines "Round $round before repair ([file tail $spef_file])" $before]
  puts [join $lines "\n"]
  lappend ::summary {*}$lines

  # Setup, then hold; the port buffers go in after repair because their
  # new nets have no parasitics until the round's extraction
  if { [env_var_exists_and_non_empty ECO_PART_CLOCK_STEP] } {
    eco_part_clock_balance $round $::env(ECO_PART_CLOCK_STEP) $::env(CLOCK_DELAY_BUFFER) $spef_file
  }
  if { [env_var_exists_and_non_empty ECO_SETUP_MARGIN] } {
    set ::env(SETUP_SLACK_MARGIN) $::env(ECO_SETUP_MARGIN)
  }
  repair_timing_helper -setup
  repair_timing_helper -hold
  set test_buffers 0
  if { [env_var_exists_and_non_empty ECO_TEST_MODES] } {
    set test_endpoints [eco_test_hold $round $spef_file $::env(HOLD_SLACK_MARGIN)]
    if { [llength $test_endpoints] > 0 } {
      set test_buffers [eco_test_hold_buffers $round $test_endpoints $::env(HOLD_SLACK_MARGIN)]
    }
    set line "Round $round test-mode hold buffers $test_buffers"
    puts $line
    lappend ::summary $line
  }
  if { [env_var_exists_and_non_empty ECO_SLEW_LIMIT] } {
    lassign $::env(ECO_SLEW_LIMIT) limit margin
    set line "Round $round slew repair resized [eco_slew_repair $limit $margin] drivers"
    puts $line
    lappend ::summary $line
  }

  # Only new cells and those resized to another footprint are legalized
  set held {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { [dict exists $old_cells $name]
         && [dict get $::eco_footprints [lindex [dict get $old_cells $name] 0]] == [eco_footprint [$inst getMaster]] } {
      lappend held $inst [$inst getPlacementStatus]
      $inst setPlacementStatus LOCKED
    }
  }
  log_cmd global_route -start_incremental
  # The port buffers are made once incremental routing watches the
  # database: a net made before it has no guide and stays unrouted (the
  # buffer net of scan_in[3] in the ECO run after R35)
  if { $round == 1 } {
    eco_port_buffers
  }
  if { [env_var_exists_and_non_empty ECO_SLEW_LIMIT] } {
    lassign $::env(ECO_SLEW_LIMIT) limit margin
    set line "Round $round slew split [eco_slew_split $round $limit $margin $::env(ECO_SLEW_BUFFER)] nets"
    puts $line
    lappend ::summary $line
  }
  # The top's channel rows are cut into short pieces, and a new cell may
  # stand more than the placer's default 27 um from the nearest free site
  log_cmd detailed_placement -max_displacement {100 50}
  foreach {inst status} $held {
    $inst setPlacementStatus $status
  }
  check_placement -verbose

  # Cells changed, and the nets whose pins changed or moved
  lassign [eco_snapshot $block] new_cells new_nets
  set counts [dict create inserted 0 removed 0 resized 0 moved 0 nets 0]
  set rerouted {}
  dict for {name cell} $new_cells {
    if { ![dict exists $old_cells $name] } {
      dict incr counts inserted
    } elseif { [lindex [dict get $old_cells $name] 0] != [lindex $cell 0] } {
      dict incr counts resized
    } elseif { [dict get $old_cells $name] != $cell } {
      dict incr counts moved
    }
  }
  dict for {name cell} $old_cells {
    if { ![dict exists $new_cells $name] } {
      dict incr counts removed
    }
  }
  dict for {name pins} $new_nets {
    if { [dict exists $old_nets $name] && [dict get $old_nets $name] == $pins } {
      continue
    }
    dict incr counts nets
    lappend rerouted $name
    set net [$block findNet $name]
    if { [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
  set line [format "Round %d cells inserted %d removed %d resized %d moved %d, nets rerouted %d" $round \
    {*}[dict values $counts]]
  puts $line
  lappend ::summary $line
  log_cmd global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

  # A round that changed nothing ends the ECO without another detailed route
  set changed [expr { [tcl::mathop::+ {*}[dict values $counts]] > 0 }]
  if { $changed } {
    # With ECO_FULL_REROUTE every signal net loses its wires and is routed
    # again on its guides, as in the flow's own detailed route. It is done
    # only in a round that changed something, since a round without changes
    # routes nothing. On the partition of R45 the router, given only the
    # changed nets, stalled at 456 violations from its 4th iteration on,
    # most of them between nets that the round had not touched, and routing
    # those nets again ended at the same 456.
    if { [env_var_exists_and_non_empty ECO_FULL_REROUTE] && $::env(ECO_FULL_REROUTE) } {
      set rerouted {}
      foreach net [$block getNets] {
        if { ![$net isSpecial] && [$net getSigType] ni {POWER GROUND} } {
          lappend rerouted [$net getName]
        }
      }
      eco_destroy_wires $block $rerouted
      set line "Round $round every signal net routed again ([llength $rerouted] nets)"
      puts $line
      lappend ::summary $line
    }

    eco_detailed_route $block $rerouted

    # Violations that the router leaves: the named signal nets lose their
    # wires and are routed again
    for { set retry 1 } { $retry <= 2 } { incr retry } {
      set violations [eco_drc_count $::env(REPORTS_DIR)/5_route_drc.rpt]
      if { $violations == 0 } {
        break
      }
      set names [eco_drc_nets $::env(REPORTS_DIR)/5_route_drc.rpt]
      set line "Round $round router violations $violations, [llength $names] nets routed again"
      puts $line
      lappend ::summary $line
      eco_destroy_wires $block $names
      eco_detailed_route $block $names
    }
    if { !$::env(SKIP_ANTENNA_REPAIR_POST_DRT) && [env_var_exists_and_non_empty MAX_REPAIR_ANTENNAS_ITER_DRT] } {
      set iterations 0
      while { [check_antennas] && $iterations < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT) } {
        repair_antennas
        eco_detailed_route $block {}
        incr iterations
      }
    }
    check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas.log
    set violations [eco_drc_count $::env(REPORTS_DIR)/5_route_drc.rpt]
    set line "Round $round router violations $violations"
    puts $line
    lappend ::summary $line
    if { $violations > 0 } {
      eco_fail "detailed routing left $violations violations"
    }
    if { ![design_is_routed] } {
      eco_fail "ECO left unrouted nets"
    }
  }

  # Fill and supplies
  log_cmd filler_placement $::env(FILL_CELLS)
  check_placement -verbose
  global_connect

  if { !$changed } {
    set after $before
    break
  }

  # Extraction
  set spef_file [eco_extract $round]
  eco_read_spef $spef_file
  set after [eco_figures]
  set lines [eco_figure_lines "Round $round after reroute (extracted)" $after]
  puts [join $lines "\n"]
  lappend ::summary {*}$lines
  # Buffers for the test modes are checked in the next round's sessions
  if { ![eco_violated $after] && $test_buffers == 0 } {
    break
  }
}

# ============================================================================
# Verdict and results
# ============================================================================

# Worse means a miss that grew by more than rounding: a WNS below zero and
# below the base, or more TNS
set worse {}
dict for {corner kinds} $after {
  dict for {kind values} $kinds {
    set wns [dict get $values wns]
    set tns [dict get $values tns]
    set base_wns [dict get $base_figures $corner $kind wns]
    set base_tns [dict get $base_figures $corner $kind tns]
    if { ($wns < 0 && $wns < $base_wns - 0.05) || $tns < $base_tns - 0.05 } {
      lappend worse [format "%s %s %.1f/%.1f ps against %.1f/%.1f" $corner $kind $wns $tns $base_wns $base_tns]
    }
  }
}

if { [llength $worse] > 0 } {
  eco_fail "timing worse than the base: [join $worse {; }]"
}
eco_report "ECO passed"

# The stock final report and GDS steps take the variant on from here
write_db $::env(RESULTS_DIR)/6_1_fill.odb
foreach name {6_1_fill.sdc 6_final.sdc} {
  file copy -force $base_dir/6_final.sdc $::env(RESULTS_DIR)/$name
  file mtime $::env(RESULTS_DIR)/$name [clock seconds]
}
