# ============================================================================
# prx_top_eco.tcl : ECO steps of the top
# ============================================================================

source $::env(PRX_SCRIPTS)/clock_balance.tcl

# Hold in the test modes, judged in a session of its own for each mode and
# corner. With both corners loaded, the shift clocks, which are divided from
# tclk, take the slow corner's latency up to their divider at the fast
# corner too: in R42 the flow's session read +10 ps of hold where sign-off's
# shift mode missed by 3 ps (ahb_hwdata to u_regs at FF). The check runs
# after the functional repair, on the extracted parasitics and estimates for
# the nets that the repair made. ECO_TEST_MODES
# lists mode and SDC pairs, the SDCs from the project's root. Returns
# endpoint, slack and scene triples.
proc eco_test_hold { round spef_file margin } {
  set stem $::env(OBJECTS_DIR)/6_eco_test_$round
  write_db $stem.odb
  set found {}
  foreach {mode sdc} $::env(ECO_TEST_MODES) {
    set sdc [file join $::env(PRX_ROOT) $sdc]
    foreach corner $::env(CORNERS) {
      set libs [expr { $corner == "slow" ? $::env(SLOW_LIB_FILES) : $::env(FAST_LIB_FILES) }]
      set report $stem.${mode}_$corner.rpt
      set stream [open $stem.${mode}_$corner.tcl w]
      puts $stream "foreach lib {$libs} { read_liberty \$lib }"
      puts $stream "read_db $stem.odb"
      puts $stream "set ::clock_tree_built 1"
      puts $stream "read_sdc $sdc"
      puts $stream "source \$::env(LAYER_PARASITICS_FILE)"
      puts $stream "estimate_parasitics -placement"
      puts $stream "read_spef $spef_file"
      puts $stream "set_propagated_clock \[all_clocks\]"
      puts $stream "report_checks -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max $margin -format end > $report"
      puts $stream "report_worst_slack -min -digits 1 >> $report"
      close $stream
      exec $::env(OPENROAD_EXE) -no_init -no_splash -threads $::env(NUM_CORES) -exit $stem.${mode}_$corner.tcl \
        > $stem.${mode}_$corner.log 2>@ stderr
      set stream [open $report]
      set text [read $stream]
      close $stream
      if { ![regexp {worst slack min (-?[0-9.]+)} $text -> worst] } {
        error "test-mode hold report $report has no worst slack"
      }
      set line [format "Round %d %s %s hold %.1f ps" $round $mode $corner $worst]
      puts $line
      lappend ::summary $line
      foreach row [split $text "\n"] {
        if { [regexp {^(\S+)\s.*\s(-?[0-9.]+)\s+\((VIOLATED|MET)\)\s*$} $row -> pin slack] } {
          lappend found [list $pin $slack ${mode}_$corner]
        }
      }
    }
  }
  file delete $stem.odb
  return $found
}

# Delay buffers ahead of the register inputs and output ports that the test
# modes miss, where the functional setup slack can pay for them. A BUFx2
# adds about 12 ps at FF and 30 ps at SS. An output port takes its buffers
# ahead of its port buffer: scan_clk_out, the forwarded shift clock, missed
# output hold by 12.9 ps at SS in R51's sign-off run, and the flow SDC
# leaves its hold to the test modes. A register whose functional bound
# cannot pay takes an earlier clock instead (eco_early_clock), and hold is
# then repaired again for the paths that it launches.
proc eco_test_hold_buffers { round endpoints margin { cell BUFx2_ASAP7_75t_R } { step_ps 12.0 } { setup_cost_ps 35.0 } } {
  set worst [dict create]
  foreach item $endpoints {
    lassign $item pin slack scene
    if { ![dict exists $worst $pin] || $slack < [dict get $worst $pin] } {
      dict set worst $pin $slack
    }
  }
  set count 0
  set early 0
  dict for {pin_name slack} $worst {
    set pin [get_pins -quiet $pin_name]
    if { $pin == "" } {
      set pin [eco_port_buffer_input $pin_name]
      if { $pin == "" } {
        puts "ECO test hold: $pin_name is neither a cell pin nor an output port behind a buffer, left for review"
        continue
      }
    }
    set buffers [expr { int(ceil(($margin - $slack) / $step_ps)) }]
    set setup [get_property $pin slack_max]
    if { $setup < $buffers * $setup_cost_ps + $::env(SETUP_SLACK_MARGIN) } {
      puts [format "ECO test hold: %s needs %d buffers, functional setup slack %.1f ps too small" $pin_name $buffers $setup]
      if { [eco_early_clock $pin_name [expr { $margin - $slack }]] } {
        incr early
      }
      continue
    }
    set location [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation]
    for { set index 0 } { $index < $buffers } { incr index } {
      set name eco_test_hold_${round}_$count
      insert_buffer -load_pins $pin -buffer_cell $cell -buffer_name $name -net_name ${name}_net \
        -location [list [ord::dbu_to_microns [lindex $location 0]] [ord::dbu_to_microns [lindex $location 1]]]
      incr count
    }
    puts [format "ECO test hold: %s at %.1f ps, %d delay buffers" $pin_name $slack $buffers]
  }

  # The moved clock pins mark their nets' parasitics invalid (EST-0104), as
  # in eco_part_clock_balance
  if { $early > 0 } {
    log_cmd estimate_parasitics -placement
    log_cmd estimate_parasitics -global_routing
    eco_read_spef $::spef_file
    repair_timing_helper -hold
  }
  # The count is of delay cells alone, which the log line that reports it
  # gives to the hold-cell share (scripts/cell_share.py)
  return $count
}

# The input pin of the buffer that drives an output port, or ""
proc eco_port_buffer_input { port_name } {
  set bterm [[ord::get_db_block] findBTerm $port_name]
  if { $bterm == "NULL" || [$bterm getIoType] != "OUTPUT" || [$bterm getNet] == "NULL" } {
    return ""
  }
  set driver [clock_trim_driver [$bterm getNet]]
  if { $driver == "NULL" || ![string match BUF* [[$driver getMaster] getName]] } {
    return ""
  }
  return [get_pins [clock_trim_pin_name [$driver findITerm A]]]
}

# Useful skew at a register whose input misses test-mode hold while its
# functional bound leaves no room for delay: its clock pin moves up its
# leaf's chain of trim buffers, past the leaf buffer and as many trims as
# the miss needs. The trims delay an early leaf only to balance it with the
# tree (clock_balance.tcl), and a register that is moved on launches ahead
# of its leaf, which the hold repair that follows pays for. In R51 the
# fabric reset synchronizer's first stage missed hold by 27.5 ps at FF in
# shift and capture (ahb_hresetn, timed against sclk4) behind seven trims,
# while the bound of its functional crossing (set_max_delay 2193 from the
# pin, which counts the fabric tree's insertion at the reference register)
# left 56 ps at SS. At FF a BUFx2 trim takes about 10 ps and the leaf's
# BUFx4 about 15 ps.
proc eco_early_clock { pin_name need_ps { trim_ps 10.0 } { leaf_ps 15.0 } } {
  set inst [sta::sta_to_db_inst [get_cells -of_objects [get_pins $pin_name]]]
  set clock_iterm [$inst findITerm CLK]
  if { ![[$inst getMaster] isSequential] || $clock_iterm == "NULL" || [$clock_iterm getNet] == "NULL" } {
    puts "ECO early clock: $pin_name is not on a register clock pin, left for review"
    return 0
  }
  set leaf [clock_trim_driver [$clock_iterm getNet]]
  if { $leaf == "NULL" || [$leaf findITerm A] == "NULL" || ![clock_trim_is_tree_cell [$leaf getMaster]]
       || [string match ICG* [[$leaf getMaster] getName]] } {
    puts "ECO early clock: [$inst getName] has no leaf buffer, left for review"
    return 0
  }
  # The leaf buffer's input net, then each trim's input net, nearest first
  set nets [list [[$leaf findITerm A] getNet]]
  while { 1 } {
    set driver [clock_trim_driver [lindex $nets end]]
    if { $driver == "NULL" || ![string match clock_trim_*_delay_* [$driver getName]] } {
      break
    }
    lappend nets [[$driver findITerm A] getNet]
  }
  set skipped [expr { int(ceil(max(0.0, $need_ps - $leaf_ps) / $trim_ps)) }]
  if { $skipped > [llength $nets] - 1 } {
    puts [format "ECO early clock: %s needs %.1f ps, its leaf has %d trims, left for review" \
      [$inst getName] $need_ps [expr { [llength $nets] - 1 }]]
    return 0
  }
  set target [lindex $nets $skipped]
  $clock_iterm disconnect
  $clock_iterm connect $target
  set line [format "ECO early clock: %s moved to %s, past its leaf %s and %d of %d trims, for %.1f ps" \
    [$inst getName] [$target getName] [$leaf getName] $skipped [expr { [llength $nets] - 1 }] $need_ps]
  puts $line
  lappend ::summary $line
  return 1
}

# Partition clock pins placed on the extracted parasitics so that each
# partition's register window lies in the middle of the room that the top's
# core registers leave, which keeps the flat skew to the wider of the two.
# The tree step balances the pins against the core mean on estimated wires,
# and after global routing they stood within 6 ps of it, yet routed and
# extracted the partitions' registers came 24 to 66 ps after the core
# registers at SS in R42, which set most of the 144.2 ps of flat skew. A
# delay buffer of the chain next to the pin is taken out while that brings
# the pin nearer, or one is added while the pin is more than half a step
# early. The change is predicted from the removed buffer's own delay or the
# step, and the next round measures it again on its extraction.
proc eco_part_clock_chain { pin_iterm } {
  set chain {}
  set net [$pin_iterm getNet]
  while { 1 } {
    set driver [clock_trim_driver $net]
    if { $driver == "NULL" || ![string match part_clock_*delay_* [$driver getName]] } {
      break
    }
    lappend chain $driver
    set net [[$driver findITerm A] getNet]
  }
  return $chain
}

# The gated clock nets judged again on the extracted parasitics. Sized at
# global route on placement estimates, 71 egress tag registers behind leaves
# that the estimate had passed stood at up to 82.3 ps of clock slew at TT
# against sign-off's 60 ps (R49), 98.3 ps at SS on sign-off's extraction:
# on these wires SS reads only about 1.2 times TT. Their drivers go one size
# up while a load is over ECO_GATED_SLEW at SS, up to three sizes, each pass
# on a fresh reading of the parasitics. The repairs that follow see the new delays, and
# the reroute and the next extraction judge the wires.
source $::env(PRX_SCRIPTS)/clock_gated.tcl

proc eco_gated_clock_slew { round spef_file } {
  set nets [clock_gated_nets [ord::get_db_block]]
  set total 0
  for { set pass 1 } { $pass <= 3 } { incr pass } {
    set swapped [clock_gated_upsize $nets $::env(ECO_GATED_SLEW) "Round $round pass $pass"]
    if { $swapped == 0 } {
      break
    }
    incr total $swapped
    log_cmd estimate_parasitics -placement
    log_cmd estimate_parasitics -global_routing
    eco_read_spef $spef_file
  }
  set line "Round $round gated clock drivers upsized $total"
  puts $line
  lappend ::summary $line
  return $total
}

# The top's clock steps on the extracted parasitics: the gated nets' drive
# first, then the partitions' clock pins against the core registers
proc eco_part_clock_balance { round step buffer_cell spef_file } {
  eco_gated_clock_slew $round $spef_file
  set block [ord::get_db_block]
  set stream [open $::env(PART_CLOCK_INSERTION)]
  set text [read $stream]
  close $stream
  if { ![regexp {min ([0-9.]+) max ([0-9.]+)} $text -> part_min part_max] } {
    error "no register window in $::env(PART_CLOCK_INSERTION)"
  }
  set_case_analysis 0 [get_ports test_mode]
  set core [lsort -real [lmap pin [clock_trim_sinks [clock_mux_root *u_clk_mux_core.u_cell]] { clock_trim_arrival $pin }]]
  set target [expr { ([lindex $core 0] + [lindex $core end] - $part_min - $part_max) / 2.0 }]
  set line [format "Round %d core registers %.1f to %.1f ps, partition registers %.1f to %.1f ps behind the pin, pin target %.1f ps" \
    $round [lindex $core 0] [lindex $core end] $part_min $part_max $target]
  puts $line
  lappend ::summary $line
  set changes 0
  foreach iterm [part_clock_pins] {
    set pin [clock_trim_pin_name $iterm]
    set name [regsub -all {[^A-Za-z0-9]+} [[$iterm getInst] getName] _]
    set first [expr { [clock_trim_arrival $pin] - $target }]
    set offset $first

    # Delays are read before any buffer goes
    set taken {}
    foreach buffer [eco_part_clock_chain $iterm] {
      set delay [expr { [clock_trim_arrival [$buffer getName]/Y] - [clock_trim_arrival [$buffer getName]/A] }]
      if { $offset <= $delay / 2.0 } {
        break
      }
      set offset [expr { $offset - $delay }]
      lappend taken $buffer
    }
    foreach buffer $taken {
      set input [[$buffer findITerm A] getNet]
      set output [[$buffer findITerm Y] getNet]
      foreach load [$output getITerms] {
        if { [$load getInst] != $buffer } {
          $load disconnect
          $load connect $input
        }
      }
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $output
    }

    # Made in the database, since insert_buffer stops with EST-0104 once
    # the extracted parasitics are read
    set added 0
    while { [llength $taken] == 0 && $offset < -$step / 2.0 && $added < 4 } {
      set net [$iterm getNet]
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $buffer_cell] \
        eco_part_clock_${round}_${name}_$added]
      set delayed [odb::dbNet_create $block eco_part_clock_${round}_${name}_net_$added]
      $delayed setSigType CLOCK
      $iterm disconnect
      $iterm connect $delayed
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $delayed
      $buffer setLocation {*}[[clock_trim_driver $net] getLocation]
      $buffer setPlacementStatus PLACED
      foreach supply {VDD VSS} {
        [$buffer findITerm $supply] connect [$block findNet $supply]
      }
      set offset [expr { $offset + $step }]
      incr added
    }
    set line [format "Round %d partition clock %s: %+.1f ps from its target, %d delay buffers removed, %d added, %+.1f ps predicted" \
      $round $pin $first [llength $taken] $added $offset]
    puts $line
    lappend ::summary $line
    incr changes [expr { [llength $taken] + $added }]
  }
  unset_case_analysis [get_ports test_mode]

  # Buffers taken out or made in the database mark their nets' parasitics
  # invalid, and repair_timing refuses to start on such a set (EST-0104, R46
  # trial on R42's top). Only the placement estimate clears it, so the
  # round's parasitics are set up again after one. The changed clock nets
  # are judged on their extraction again after the reroute.
  if { $changes > 0 } {
    log_cmd estimate_parasitics -placement
    log_cmd estimate_parasitics -global_routing
    eco_read_spef $spef_file
  }
  return $changes
}

