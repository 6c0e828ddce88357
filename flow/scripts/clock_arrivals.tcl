# ============================================================================
# clock_arrivals.tcl : register clock arrivals and their latest leaves
# ============================================================================
# Arrivals are the late arrival of the active edge with the loaded SDC's
# derates, as the sign-off skew check takes them. SRAM clock pins are left
# out. Sourced by a flow hook, the file only defines clock_arrivals. Run
# alone through the flow's run target with one corner, it loads a stage:
#
#   make -f $FLOW_HOME/Makefile DESIGN_CONFIG=flow/prx_part/config.mk CORNERS=slow \
#     ARRIVAL_STAGE=5_1_grt ARRIVAL_PARASITICS=global_routing \
#     RUN_SCRIPT=flow/scripts/clock_arrivals.tcl RUN_LOG_NAME_STEM=clock_arrivals run
#
# ARRIVAL_PARASITICS is placement, global_routing or spef (the stage's SPEF,
# or the file ARRIVAL_SPEF names), and ARRIVAL_MODE the mode SDC (func).

proc clock_arrivals { label { count 20 } } {
  set block [ord::get_db_block]
  set arrivals {}
  set leaves [dict create]
  set untimed 0
  foreach pin [all_registers -clock_pins] {
    set ref [get_property [get_cells -of_objects $pin] ref_name]
    if { [string match fakeram* $ref] } {
      continue
    }
    # Falling-edge flops and low-transparent latches are timed on the fall
    set edge [expr { [regexp {^(DFFL|SDFL|DLL)} $ref] ? "fall" : "rise" }]
    set late [get_property $pin arrival_max_$edge]
    if { ![string is double -strict $late] || abs($late) > 1e9 } {
      incr untimed
      continue
    }
    lappend arrivals $late
    set drivers [get_pins -quiet -of_objects [get_nets -of_objects $pin] \
      -filter "direction == output && is_hierarchical == 0"]
    set leaf [expr { [llength $drivers] ? [get_full_name [get_cells -of_objects [lindex $drivers 0]]] : "port" }]
    dict lappend leaves $leaf $late
  }
  set total [llength $arrivals]
  if { $total == 0 } {
    error "no timed register clock pins"
  }

  # Spread, percentiles and mean
  set sorted [lsort -real $arrivals]
  set first [lindex $sorted [expr { int(floor(0.01 * ($total - 1))) }]]
  set last [lindex $sorted [expr { int(ceil(0.99 * ($total - 1))) }]]
  set mean [expr { [tcl::mathop::+ {*}$sorted] / $total }]
  set spread [expr { [lindex $sorted end] - [lindex $sorted 0] }]
  puts [format "Clock arrivals %s: %d register clock pins, %d untimed" $label $total $untimed]
  puts [format "  spread      %7.1f ps  (%.1f to %.1f)" $spread [lindex $sorted 0] [lindex $sorted end]]
  puts [format "  1st to 99th %7.1f ps  (%.1f to %.1f)" [expr { $last - $first }] $first $last]
  puts [format "  mean        %7.1f ps" $mean]

  # Latest leaves
  set rows {}
  dict for {leaf times} $leaves {
    lappend rows [list $leaf [tcl::mathfunc::max {*}$times] [tcl::mathfunc::min {*}$times] [llength $times]]
  }
  puts [format "  %-30s %-20s %5s %8s %8s %16s" leaf cell pins first last "location (um)"]
  foreach row [lrange [lsort -real -decreasing -index 1 $rows] 0 [expr { $count - 1 }]] {
    lassign $row leaf late early pins
    set inst [$block findInst $leaf]
    if { $inst == "NULL" } {
      puts [format "  %-30s %-20s %5d %8.1f %8.1f" $leaf - $pins $early $late]
      continue
    }
    lassign [$inst getLocation] x y
    puts [format "  %-30s %-20s %5d %8.1f %8.1f %7.1f %7.1f" $leaf [[$inst getMaster] getName] $pins \
      $early $late [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  }
  return [list $spread [expr { $last - $first }] $mean]
}

if { ![info exists ::env(ARRIVAL_STAGE)] } {
  return
}

# Stage, mode SDC and parasitics
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set stage $::env(ARRIVAL_STAGE)
set parasitics [expr { [info exists ::env(ARRIVAL_PARASITICS)] ? $::env(ARRIVAL_PARASITICS) : "placement" }]
set mode [expr { [info exists ::env(ARRIVAL_MODE)] ? $::env(ARRIVAL_MODE) : "func" }]
read_db $::env(RESULTS_DIR)/$stage.odb
read_sdc $::env(PRX_ROOT)/constraints/$::env(DESIGN_NAME)_$mode.sdc
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]

switch $parasitics {
  placement {
    estimate_parasitics -placement
  }
  global_routing {
    estimate_parasitics -global_routing
  }
  spef {
    set spef [expr { [info exists ::env(ARRIVAL_SPEF)] ? $::env(ARRIVAL_SPEF) : "$::env(RESULTS_DIR)/$stage.spef" }]
    read_spef $spef
  }
  default {
    error "ARRIVAL_PARASITICS $parasitics is not placement, global_routing or spef"
  }
}

set count [expr { [info exists ::env(ARRIVAL_LEAVES)] ? $::env(ARRIVAL_LEAVES) : 20 }]
lassign [clock_arrivals "$stage, $parasitics parasitics, [lindex $::env(CORNERS) 0], $mode" $count] \
  spread percentile mean
puts [format "clock_arrivals %s %s %s spread %.1f p1_p99 %.1f mean %.1f" \
  $stage $parasitics [lindex $::env(CORNERS) 0] $spread $percentile $mean]
