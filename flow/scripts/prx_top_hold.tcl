# ============================================================================
# prx_top_hold.tcl : last test-mode hold repair on the top's routed result
# ============================================================================
# The last stage (prx_top_finish.tcl) repairs hold on the flow's session of
# both corners, then routes every signal net again. On R52 that reroute and
# the gated drivers it had moved left one scan hop at -0.8 ps at FF in shift
# and capture (g_entry[6].tag_q[8] to g_entry[24].tag_q[10]/SI), in the
# stage's own report and in sign-off's. This step judges hold in the modes
# of ECO_TEST_MODES on the routed wires, each mode and corner in a session of its
# own on a fresh extraction, as the ECO's test-mode step does, puts delay
# cells ahead of the endpoints under HOLD_STEP_MARGIN, and routes only their
# nets. It is the ECO's test-mode step run as a second round, so its cells
# are named eco_test_hold_2_<n>, and the hold-cell share reads them from
# this log.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PRX_SCRIPTS)/prx_top_eco.tcl

set start_time [clock seconds]
set round 2
load_design 6_1_fill.odb 6_1_fill.sdc
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
set ::summary {}

proc hold_note { line } {
  puts $line
  lappend ::summary $line
}

# Extraction in a session of its own, as in the ECO and the last stage
proc hold_extract { stem } {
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

proc hold_write_report { } {
  hold_note [format "Run time %.1f min" [expr { ([clock seconds] - $::start_time) / 60.0 }]]
  set stream [open $::env(REPORTS_DIR)/6_hold.rpt w]
  puts $stream [join $::summary "\n"]
  close $stream
}

# Cells before the step, so that only the new ones are legalized. The
# fillers go first: removed once the parasitics are read, they leave them
# inconsistent, and timing stops with EST-0104.
remove_fillers
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# Repair needs global-route estimates for the nets it changes, made before
# the extraction is read (EST-0104), as in the ECO
file mkdir $::env(OBJECTS_DIR)
log_cmd estimate_parasitics -global_routing
set ::spef_file [hold_extract $::env(OBJECTS_DIR)/6_hold]
eco_read_spef $::spef_file
set endpoints [eco_test_hold $round $::spef_file $::env(HOLD_STEP_MARGIN)]

if { [llength $endpoints] == 0 } {
  hold_note "Round $round test-mode hold buffers 0"
  hold_write_report
  exit
}

# The new nets are made once incremental routing watches the database, so
# that they get guides
# Delay cells as in the ECO's test-mode step (eco_test_hold_buffers), made
# in the database: insert_buffer crashed in this session (SIGFPE in the
# detailed placer's legalCellPos, which no placement had set up). Each
# goes on the endpoint's cell, and the legalization below places it.
set worst [dict create]
foreach item $endpoints {
  lassign $item pin_name slack scene
  if { ![dict exists $worst $pin_name] || $slack < [dict get $worst $pin_name] } {
    dict set worst $pin_name $slack
  }
}
set plan {}
dict for {pin_name slack} $worst {
  set pin [get_pins -quiet $pin_name]
  if { $pin == "" } {
    set pin [eco_port_buffer_input $pin_name]
  }
  if { $pin == "" } {
    hold_note "Round $round: $pin_name is neither a cell pin nor an output port behind a buffer, left for review"
    continue
  }
  set count [expr { int(ceil(($::env(HOLD_STEP_MARGIN) - $slack) / 12.0)) }]
  set setup [get_property $pin slack_max]
  if { $setup < $count * 35.0 + $::env(SETUP_SLACK_MARGIN) } {
    hold_note [format "Round %d: %s needs %d buffers, functional setup slack %.1f ps too small, left for review" \
      $round $pin_name $count $setup]
    continue
  }
  lappend plan [sta::sta_to_db_pin $pin] $pin_name $slack $count
}

log_cmd global_route -start_incremental
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set buffers 0
foreach {iterm pin_name slack count} $plan {
  set inst [$iterm getInst]
  for { set index 0 } { $index < $count } { incr index } {
    set name eco_test_hold_${round}_$buffers
    set net [$iterm getNet]
    set buffer [odb::dbInst_create $block $master $name]
    set delayed [odb::dbNet_create $block ${name}_net]
    $iterm disconnect
    $iterm connect $delayed
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $delayed
    foreach supply {VDD VSS} {
      [$buffer findITerm $supply] connect [$block findNet $supply]
    }
    $buffer setLocation {*}[$inst getLocation]
    $buffer setPlacementStatus PLACED
    incr buffers
  }
  hold_note [format "ECO test hold: %s at %.1f ps, %d delay buffers" $pin_name $slack $count]
}
hold_note "Round $round test-mode hold buffers $buffers"

set held {}
set rerouted {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $masters $name]
       && [dict get $masters $name] == [list [[$inst getMaster] getName] {*}[$inst getLocation]] } {
    lappend held $inst [$inst getPlacementStatus]
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getName] ni $rerouted } {
      lappend rerouted [$net getName]
    }
  }
}
foreach {inst status} $held {
  $inst setPlacementStatus LOCKED
}
log_cmd detailed_placement -max_displacement {100 50}
foreach {inst status} $held {
  $inst setPlacementStatus $status
}
check_placement -verbose
foreach name $rerouted {
  set net [$block findNet $name]
  if { [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
hold_note "Round $round nets routed again [llength $rerouted]"
log_cmd global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_hold.rpt

# Router arguments of the flow's detailed route step
set route_args [list -output_drc $::env(REPORTS_DIR)/6_hold_route_drc.rpt -verbose 1]
foreach {variable option} {dbProcessNode -db_process_node OR_SEED -or_seed OR_K -or_k
                           VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer
                           VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer DISABLE_VIA_GEN -disable_via_gen
                           REPAIR_PDN_VIA_LAYER -repair_pdn_vias
                           DETAILED_ROUTE_END_ITERATION -droute_end_iter} {
  append_env_var route_args $variable $option 1
}

# An untouched net next to a changed cell can stop the router with DRT-1231
# (a pin without access point): its wires go too, and the router runs again
for { set attempt 1 } { 1 } { incr attempt } {
  utl::teeStringBegin
  set failed [catch { detailed_route {*}$route_args } message]
  set log [utl::teeStringEnd]
  if { !$failed } {
    break
  }
  set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $log]
  if { $attempt == 3 || [llength $pins] == 0 } {
    error "hold round $round: detailed routing failed: $message"
  }
  foreach {match pin} $pins {
    if { [string match PIN/* $pin] } {
      set net [[$block findBTerm [string range $pin 4 end]] getNet]
    } else {
      set net [[$block findITerm $pin] getNet]
    }
    if { [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
    hold_note "Round $round: pin $pin without access point, wires of [$net getName] removed"
  }
}
set violations 0
set stream [open $::env(REPORTS_DIR)/6_hold_route_drc.rpt]
foreach line [split [read $stream] "\n"] {
  if { [string match "violation type:*" [string trim $line]] } { incr violations }
}
close $stream
hold_note "Round $round router violations $violations"
if { $violations > 0 } {
  error "hold round $round: detailed routing left $violations violations"
}
if { ![design_is_routed] } {
  error "hold round $round left unrouted nets"
}
log_cmd filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect

hold_write_report
write_db $::env(RESULTS_DIR)/6_1_fill.odb
