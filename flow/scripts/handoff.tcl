# ============================================================================
# handoff.tcl : hand-off netlist, parasitics, Liberty or mode SDC
# ============================================================================

source $::env(SCRIPTS_DIR)/util.tcl

set design    $::env(DESIGN_NAME)
set database  $::env(HANDOFF_ODB)
set level_dir $::env(HANDOFF_DIR)/$design
set step      $::env(HANDOFF_STEP)

# Each file written is listed with its command for the manifest
proc record {file command} {
  set stream [open $::env(HANDOFF_RECORDS) a]
  puts $stream [join [list [file tail $file] $command $::database] "\t"]
  close $stream
}

# ============================================================================
# Netlist and parasitics
# ============================================================================

if { $step == "netlist" } {
  read_db $database

  set netlist $level_dir/$design.v
  write_verilog -remove_cells [find_physical_only_masters] $netlist
  record $netlist "write_verilog -remove_cells (physical-only masters)"

  # The kit's extraction rules hold one process corner, so every corner's
  # file carries the same parasitics
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  foreach corner {SS FF TT} {
    set spef $level_dir/${design}_$corner.spef
    write_spef $spef
    record $spef "extract_parasitics -ext_model_file [file tail $::env(RCX_RULES)]; write_spef"
  }

# ============================================================================
# Liberty and LEF
# ============================================================================

} elseif { $step == "liberty" } {
  # The flow's abstract script, as for the partition view that the top was
  # built on, writes into the work folder
  source $::env(PRX_SCRIPTS)/abstract.tcl

  set view [dict get {slow SS fast FF typ TT} $::env(CORNERS)]
  set liberty $level_dir/${design}_$view.lib
  file copy -force $::env(RESULTS_DIR)/${design}_$::env(CORNERS).lib $liberty
  record $liberty "write_timing_model -scene $::env(CORNERS) (abstract.tcl), from the extracted parasitics"
  if { $::env(CORNERS) == "slow" } {
    file copy -force $::env(RESULTS_DIR)/$design.lef $level_dir/$design.lef
    record $design.lef "write_abstract_lef -bloat_occupied_layers, obstructions over the whole block (abstract.tcl)"
  }

# ============================================================================
# Mode SDC
# ============================================================================

} elseif { $step == "sdc" } {
  # With all three corners loaded, the reference register of each port
  # budget is the one nearest the mean clock arrival at every corner
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
  read_db $database
  read_spef $level_dir/${design}_SS.spef

  # Read as after the tree, then written whole, with every sourced file,
  # procedure and lookup resolved
  set mode $::env(HANDOFF_MODE)
  set source_sdc $::env(PRX_ROOT)/constraints/${design}_$mode.sdc
  set ::clock_tree_built 1
  read_sdc $source_sdc
  set command "read_sdc constraints/[file tail $source_sdc]"

  set sdc $level_dir/${design}_$mode.sdc
  write_sdc -no_timestamp $sdc

  # write_sdc names each library cell once for every corner's library, and a
  # session with one corner then warns of the others. The library is written
  # as a wildcard, as the source constraints have it, and the repeats go.
  set stream [open $sdc]
  set lines [split [read $stream] "\n"]
  close $stream
  set library_pattern {get_lib_cells \{[^/\{\}]+/}
  set any_library "get_lib_cells \{*/"
  set written {}
  set seen [dict create]
  foreach line $lines {
    if { [regsub -all $library_pattern $line $any_library line] } {
      if { [dict exists $seen $line] } {
        continue
      }
      dict set seen $line 1
    }
    lappend written $line
  }
  set stream [open $sdc w]
  puts -nonewline $stream [join $written "\n"]
  close $stream
  record $sdc "$command; write_sdc -no_timestamp; library cells named across libraries"

} else {
  error "unknown HANDOFF_STEP $step"
}
