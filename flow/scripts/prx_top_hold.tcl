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

# Cells before the step, so that only the new ones are legalized
remove_fillers
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# The new nets are made once incremental routing watches the database, so
# that they get guides
log_cmd global_route -start_incremental
set buffers [eco_test_hold_buffers $round $endpoints $::env(HOLD_STEP_MARGIN)]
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
