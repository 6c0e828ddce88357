# ============================================================================
# abstract.tcl : timing view of a level for one corner, and its LEF
# ============================================================================
# Run once per corner, each in a session of its own: with both corners
# loaded, the fast view gets the slow clock-to-output and hides hold misses
# at the level above.

source $::env(SCRIPTS_DIR)/load.tcl

set stem $::env(ABSTRACT_SOURCE)
set corner $::env(CORNERS)
lassign [find_sdc_file $stem.odb] stage sdc_file

# The ports' driving cell stays out of the view, or write_timing_model
# counts it into every arc. So do the outputs' loads: write_timing_model
# builds each clock-to-output table on the arrival of the last timing update,
# and the arrivals below take theirs with the SDC's 10 fF on every output,
# which put the drive of that load into every table besides its own load axis
# (12 ps at FF on clk to slv_rdata[27]).
set stream [open $sdc_file]
set lines [split [read $stream] "\n"]
close $stream
set stream [open $::env(RESULTS_DIR)/abstract.sdc w]
foreach line $lines {
  if { ![string match "set_driving_cell*" $line] && ![string match "set_load*" $line] } {
    puts $stream $line
  }
}
close $stream

load_design $stem.odb abstract.sdc

if { $stage >= 6 } {
  read_spef $::env(RESULTS_DIR)/$stem.spef
} else {
  estimate_parasitics -placement
}
if { $stage >= 4 } {
  set_propagated_clock [all_clocks]
}

# write_timing_model counts the source latency into the view
set_clock_latency -source 0 [all_clocks]
set out_dir [expr { [info exists ::env(ABSTRACT_DIR)] ? $::env(ABSTRACT_DIR) : $::env(RESULTS_DIR) }]

# Clock insertion from the clock port to the registers, which the level
# above balances its own tree against
set arrivals {}
foreach pin [all_registers -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if { [string match fakeram* [get_property $cell ref_name]] } {
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  if { $arrival == "" } {
    error "register clock pin [get_full_name $pin] has no clock arrival"
  }
  lappend arrivals $arrival
}
set arrivals [lsort -real $arrivals]
set stream [open $out_dir/$::env(DESIGN_NAME)_clock_$corner.txt w]
puts $stream [format "registers %d mean %.1f min %.1f max %.1f" [llength $arrivals] \
  [expr { [tcl::mathop::+ {*}$arrivals] / [llength $arrivals] }] [lindex $arrivals 0] [lindex $arrivals end]]
close $stream
# write_timing_model sets the SDC's derates aside, so every arc in the view
# is nominal: the level above derates the delay arcs as its own cells, but
# the setup and hold arcs at the inputs carry no derate on the block's own
# clock and data paths, which only flat timing applies.
write_timing_model -scene $corner $out_dir/$::env(DESIGN_NAME)_$corner.lib

if { $corner == "slow" } {
  set lef_file $out_dir/$::env(DESIGN_NAME).lef
  write_abstract_lef -bloat_occupied_layers $lef_file

  # Every obstruction covers the whole block. The bloated ones follow the
  # extent of the wires, so a view written from the tree and one from the
  # routed block differed at the south edge (0.517 against 0.175 um), and
  # the top's placement would then carry a view that the routed block's
  # does not match.
  set die [[ord::get_db_block] getDieArea]
  set rect [format "     RECT  %.3f %.3f %.3f %.3f ;" [ord::dbu_to_microns [$die xMin]] \
    [ord::dbu_to_microns [$die yMin]] [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
  set stream [open $lef_file]
  set lines [split [read $stream] "\n"]
  close $stream
  set in_obs 0
  set written {}
  foreach line $lines {
    if { [regexp {^\s*OBS\s*$} $line] } {
      set in_obs 1
    } elseif { $in_obs && [regexp {^\s*END\s*$} $line] } {
      set in_obs 0
    } elseif { $in_obs && [regexp {^\s*RECT\s} $line] } {
      set line $rect
    }
    lappend written $line
  }
  set stream [open $lef_file w]
  puts -nonewline $stream [join $written "\n"]
  close $stream
}
