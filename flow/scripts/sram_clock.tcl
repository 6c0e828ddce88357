# ============================================================================
# sram_clock.tcl : SRAM clock pins off the macro tree, onto the register tree
# ============================================================================
# The tree builder puts SRAMs on a macro tree of their own, which clocks them
# well ahead of the registers they talk to. Before CTS the SRAM clock pins
# are taken off their net and listed; after CTS each gets a buffer of its own
# on the register tree that arrives SRAM_CLOCK_EARLY ahead of the registers.
# The early clock covers the SRAM inputs' hold, and gives the read path, the
# longest through every fakeram, some of the clock-to-output back.

proc sram_clock_pins { } {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if { [$master isBlock] && [string match fakeram* [$master getName]] } {
      lappend pins [$inst findITerm clk]
    }
  }
  return $pins
}

# PRE_CTS: detach, and keep the list for after the tree
proc sram_clock_detach { list_file } {
  set stream [open $list_file w]
  foreach iterm [sram_clock_pins] {
    set net [$iterm getNet]
    if { $net == "NULL" } {
      continue
    }
    puts $stream "[[$iterm getInst] getName] [$net getName]"
    $iterm disconnect
  }
  close $stream
}

# Tree buffers below a clock net, each with its parent buffer
proc clock_tree_buffers { root } {
  set tree {}
  set frontier [list [list $root ""]]
  while { [llength $frontier] > 0 } {
    set next {}
    foreach entry $frontier {
      lassign $entry net parent
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if { ![$iterm isInputSignal] } {
          continue
        }
        if { ![string match *BUF* [$master getName]] } {
          continue
        }
        dict set tree [$inst getName] parent $parent
        foreach out [$inst getITerms] {
          if { [$out isOutputSignal] && [$out getNet] != "NULL" } {
            lappend next [list [$out getNet] [$inst getName]]
          }
        }
      }
    }
    set frontier $next
  }
  return $tree
}

proc pin_arrival { pin } {
  set arrival [get_property [get_pins $pin] arrival_max_rise]
  return [expr { $arrival == "" ? 0.0 : $arrival }]
}

# Tree buffer whose output, plus the wire to (x, y) and an offset, arrives
# closest to the target
proc closest_tap { root x y target wire_ps_per_um offset } {
  set block [ord::get_db_block]
  set best ""
  dict for {buffer info} [clock_tree_buffers [$block findNet $root]] {
    # The trim's delay and leaf buffers are weak: a BUFx2 that fed a tap
    # 114 um away took 77 ps instead of 25 ps
    if { [string match sram_clock_* $buffer] || [string match clock_trim_* $buffer] } {
      continue
    }
    set output [[$block findInst $buffer] findITerm Y]
    if { [$output getNet] == "NULL" } {
      continue
    }
    set box [[$block findInst $buffer] getBBox]
    set distance [ord::dbu_to_microns [expr { abs([$box xMin] - $x) + abs([$box yMin] - $y) }]]
    set estimate [expr { [pin_arrival $buffer/Y] + $wire_ps_per_um * $distance + $offset }]
    set error [expr { abs($estimate - $target) }]
    if { $best == "" || $error < [lindex $best 3] } {
      set best [list $buffer [[$output getNet] getName] $distance $error]
    }
  }
  if { $best == "" } {
    error "no clock tree buffer below $root"
  }
  return $best
}

# POST_CTS, with the tree timed: give each SRAM a clock buffer of its own
# beside its clock pin, fed from the tree net whose arrival, plus the wire
# out to the pin and the new buffer, comes closest to early ahead of the
# registers' median arrival. Hanging the pin on the nearest leaf instead
# clocked the grid banks up to 120 um away, late, and their inputs then
# missed hold by 150 ps. The first estimate of the wire and buffer is rough,
# so each tap is chosen again from the arrival measured on it.
proc sram_clock_median { } {
  set arrivals {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock] } {
      set clock_pin [$inst findITerm CLK]
      if { $clock_pin != "NULL" && [$clock_pin getNet] != "NULL" } {
        lappend arrivals [pin_arrival [$inst getName]/CLK]
      }
    }
  }
  set arrivals [lsort -real $arrivals]
  return [lindex $arrivals [expr { [llength $arrivals] / 2 }]]
}

proc sram_clock_attach { list_file early { wire_ps_per_um 0.4 } { buffer_ps 25.0 } { rounds 3 } { tolerance 15.0 } } {
  set block [ord::get_db_block]
  set target [expr { [sram_clock_median] - $early }]

  # First taps, chosen before any buffer goes in
  set stream [open $list_file r]
  set srams {}
  while { [gets $stream line] >= 0 } {
    lassign $line inst_name root
    set pin_box [[[$block findInst $inst_name] findITerm clk] getBBox]
    set x [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2 }]
    set y [expr { ([$pin_box yMin] + [$pin_box yMax]) / 2 }]
    lassign [closest_tap $root $x $y $target $wire_ps_per_um $buffer_ps] tap tap_net distance
    lappend srams [list $inst_name $root $tap $tap_net $distance $x $y]
  }
  close $stream

  # A buffer in front of each pin edge, clear of the macro
  set index 0
  foreach sram $srams {
    lassign $sram inst_name root tap tap_net distance x y
    set inst [$block findInst $inst_name]
    set box [$inst getBBox]
    set offset [ord::microns_to_dbu 3.0]
    if { $x - [$box xMin] < [$box xMax] - $x } {
      set buffer_x [expr { [$box xMin] - $offset }]
    } else {
      set buffer_x [expr { [$box xMax] + $offset }]
    }
    [$inst findITerm clk] connect [$block findNet $tap_net]
    estimate_parasitics -placement
    insert_buffer -load_pins [get_pins $inst_name/clk] -buffer_cell $::env(SRAM_CLOCK_BUFFER) \
      -location [list [ord::dbu_to_microns $buffer_x] [ord::dbu_to_microns $y]] \
      -buffer_name sram_clock_buffer_$index -net_name sram_clock_$index

    # A second buffer at the tap drives the wire out to the macro. Hung on
    # the tap itself, up to 190 um of wire made the registers behind the
    # tap 60 ps late, and the trim then had to delay the rest to meet them.
    set buffer [clock_trim_driver [[[$block findInst $inst_name] findITerm clk] getNet]]
    lassign [[$block findInst $tap] getLocation] tap_x tap_y
    insert_buffer -load_pins [get_pins [$buffer getName]/A] -buffer_cell $::env(SRAM_CLOCK_BUFFER) \
      -location [list [ord::dbu_to_microns $tap_x] [ord::dbu_to_microns $tap_y]] \
      -buffer_name sram_clock_tap_$index -net_name sram_clock_tap_net_$index
    estimate_parasitics -placement
    incr index
  }

  # Taps chosen again with the offset measured on the current one
  for { set round 0 } { $round <= $rounds } { incr round } {
    set moved 0
    set index 0
    foreach sram $srams {
      lassign $sram inst_name root tap tap_net distance x y
      # insert_buffer appends a number to the name given, so the buffer is
      # found as the driver of the SRAM's clock net
      set buffer ""
      foreach iterm [[[[$block findInst $inst_name] findITerm clk] getNet] getITerms] {
        if { [$iterm isOutputSignal] } {
          set buffer [[$iterm getInst] getName]
        }
      }
      set arrival [pin_arrival $inst_name/clk]
      puts [format "SRAM clock %s: round %d, fed from %s %.1f um away, arrival %.0f ps, target %.0f ps" \
        $inst_name $round $tap $distance $arrival $target]
      if { abs($arrival - $target) > $tolerance && $round < $rounds } {
        set box [[$block findInst $buffer] getBBox]
        set bx [$box xMin]
        set by [$box yMin]
        set offset [expr { $arrival - [pin_arrival $tap/Y] - $wire_ps_per_um * $distance }]
        lassign [closest_tap $root $bx $by $target $wire_ps_per_um $offset] new_tap new_net new_distance
        if { $new_tap != $tap } {
          set tap_buffer [clock_trim_driver [[[$block findInst $buffer] findITerm A] getNet]]
          set input [$tap_buffer findITerm A]
          $input disconnect
          $input connect [$block findNet $new_net]
          $tap_buffer setLocation {*}[[$block findInst $new_tap] getLocation]
          lset srams $index [list $inst_name $root $new_tap $new_net $new_distance $x $y]
          incr moved
        }
      }
      incr index
    }
    if { $moved == 0 } {
      break
    }
    estimate_parasitics -placement
  }
}

# After the trim, which only delays registers, the median has moved later.
# An SRAM that is now too far ahead gets delay buffers between its own
# buffer and the macro, which leaves the load on its tap as the trim saw it.
# A buffer takes about 26 ps, so one is added only beyond the tolerance.
proc sram_clock_settle { list_file early buffer_cell { tolerance 15.0 } { limit 6 } } {
  set block [ord::get_db_block]
  estimate_parasitics -placement
  set median [sram_clock_median]
  set stream [open $list_file r]
  while { [gets $stream line] >= 0 } {
    set inst_name [lindex $line 0]
    for { set count 0 } { $count < $limit } { incr count } {
      set ahead [expr { $median - [pin_arrival $inst_name/clk] }]
      if { $ahead <= $early + $tolerance } {
        break
      }
      set driver [clock_trim_driver [[[$block findInst $inst_name] findITerm clk] getNet]]
      set box [$driver getBBox]
      insert_buffer -load_pins [get_pins $inst_name/clk] -buffer_cell $buffer_cell \
        -location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]] \
        -buffer_name sram_clock_delay_$count -net_name sram_clock_delayed_$count
      estimate_parasitics -placement
    }
    set ahead [expr { $median - [pin_arrival $inst_name/clk] }]
    puts [format "SRAM clock %s: %d delay buffers, %.1f ps ahead of the median register %.1f ps" \
      $inst_name $count $ahead $median]
  }
  close $stream
}
