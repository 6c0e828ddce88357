# ============================================================================
# sram_clock.tcl : SRAM clock pins off the macro tree, onto the register tree
# ============================================================================
# The tree builder puts SRAMs on a macro tree of their own, which clocks them
# well ahead of the registers they talk to. Before CTS the SRAM clock pins
# are taken off their net and listed; after CTS each is hung on the register
# tree, at a buffer near it that arrives SRAM_CLOCK_EARLY ahead of the
# registers. That early tap gives the read path, the longest through every
# fakeram, some of the clock-to-output back.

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

# POST_CTS, with the tree timed: hang each SRAM on the tree buffer near it
# whose output comes closest to early ahead of the registers' median arrival.
# A wire from a far buffer would eat the gain, so the search stays within
# reach, and takes the nearest buffer where none is in reach.
proc sram_clock_attach { list_file early { reach 40.0 } } {
  set block [ord::get_db_block]
  set arrivals {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock] } {
      set clock_pin [$inst findITerm CLK]
      if { $clock_pin != "NULL" && [$clock_pin getNet] != "NULL" } {
        lappend arrivals [pin_arrival [$inst getName]/CLK]
      }
    }
  }
  set arrivals [lsort -real $arrivals]
  set target [expr { [lindex $arrivals [expr { [llength $arrivals] / 2 }]] - $early }]

  set stream [open $list_file r]
  while { [gets $stream line] >= 0 } {
    lassign $line inst_name net_name
    set iterm [[$block findInst $inst_name] findITerm clk]
    set pin_box [$iterm getBBox]
    set x [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2 }]
    set y [expr { ([$pin_box yMin] + [$pin_box yMax]) / 2 }]

    set best ""
    set nearest ""
    dict for {buffer info} [clock_tree_buffers [$block findNet $net_name]] {
      if { [[[$block findInst $buffer] findITerm Y] getNet] == "NULL" } {
        continue
      }
      set box [[$block findInst $buffer] getBBox]
      set distance [ord::dbu_to_microns [expr { abs([$box xMin] - $x) + abs([$box yMin] - $y) }]]
      if { $nearest == "" || $distance < $nearest_distance } {
        set nearest $buffer
        set nearest_distance $distance
      }
      if { $distance > $reach } {
        continue
      }
      set error [expr { abs([pin_arrival $buffer/Y] - $target) }]
      if { $best == "" || $error < $best_error } {
        set best $buffer
        set best_error $error
        set best_distance $distance
      }
    }
    if { $best == "" } {
      set best $nearest
      set best_distance $nearest_distance
    }
    $iterm connect [[[$block findInst $best] findITerm Y] getNet]
    puts [format "SRAM clock %s: on %s, %.1f um away, target arrival %.0f" \
      $inst_name $best $best_distance $target]
  }
  close $stream
}
