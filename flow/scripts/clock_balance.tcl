# ============================================================================
# clock_balance.tcl : register trees trimmed and balanced after CTS
# ============================================================================
# The tree builder balances gated against free branches coarsely: on the
# routed partition of R10 the registers behind the covariance clock gate
# came 60 ps ahead of the free tree, and shift groups 0 to 3 spread over
# 128 ps. After the tree is built, early branches get delay buffers at their
# input until they fall in a window below the tree's late arrival, and
# whole trees get delay at their root where two trees must meet.

proc clock_trim_is_register { master } {
  expr { [$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]] }
}

proc clock_trim_is_tree_cell { master } {
  regexp {^(BUF|INV|CKINV|HB|ICG)} [$master getName]
}

proc clock_trim_output { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" } {
      return $iterm
    }
  }
  return "NULL"
}

proc clock_trim_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  return "NULL"
}

proc clock_trim_pin_name { iterm } {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Nets of a tree below a root net, through buffers, inverters and clock gates
proc clock_trim_nets { root } {
  set nets {}
  set frontier [list $root]
  while { [llength $frontier] > 0 } {
    set next {}
    foreach net $frontier {
      lappend nets $net
      foreach iterm [$net getITerms] {
        if { ![$iterm isInputSignal] } {
          continue
        }
        set inst [$iterm getInst]
        if { [clock_trim_is_tree_cell [$inst getMaster]] } {
          # A clock gate is entered at its clock pin only
          if { [string match ICG* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] != "CLK" } {
            continue
          }
          set output [clock_trim_output $inst]
          if { $output != "NULL" } {
            lappend next [$output getNet]
          }
        }
      }
    }
    set frontier $next
  }
  return $nets
}

# Register clock pins below a root net
proc clock_trim_sinks { root } {
  set sinks {}
  foreach net [clock_trim_nets $root] {
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] && [clock_trim_is_register [[$iterm getInst] getMaster]] } {
        lappend sinks [clock_trim_pin_name $iterm]
      }
    }
  }
  return $sinks
}

# Pins one name at a time: a list of odb names keeps their escaped brackets
# doubled, and get_pins then matches nothing
proc clock_trim_pins { names } {
  set pins {}
  foreach name $names {
    lappend pins {*}[get_pins $name]
  }
  if { [llength $pins] != [llength $names] } {
    error "[llength $names] clock pins named, [llength $pins] found"
  }
  return $pins
}

proc clock_trim_arrival { pin } {
  set arrival [get_property [get_pins $pin] arrival_max_rise]
  if { $arrival == "" } {
    error "clock pin $pin has no arrival"
  }
  return $arrival
}

proc clock_trim_mean { pins } {
  set total 0.0
  foreach pin $pins {
    set total [expr { $total + [clock_trim_arrival $pin] }]
  }
  return [expr { $total / [llength $pins] }]
}

# Units that can be delayed alone: {delay pins} {register pins} kind. A
# clock gate delays its whole branch at its clock pin; a leaf buffer at its
# input; registers that hang on a net that also feeds the tree, or on a
# clock gate's output, at their own pins.
proc clock_trim_units { root } {
  set block [ord::get_db_block]
  set units {}
  foreach net [clock_trim_nets $root] {
    set registers {}
    set feeds_tree 0
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if { [clock_trim_is_register $master] } {
        lappend registers [clock_trim_pin_name $iterm]
      } elseif { [$master isBlock] } {
        set feeds_tree 1
      } elseif { [clock_trim_is_tree_cell $master] && [clock_trim_output [$iterm getInst]] != "NULL" } {
        # The tree builder's dummy loads have no output and feed nothing
        set feeds_tree 1
      }
      if { [string match ICG* [$master getName]] && [[$iterm getMTerm] getName] == "CLK" } {
        set gate [$iterm getInst]
        set output [clock_trim_output $gate]
        if { $output != "NULL" } {
          set below [clock_trim_sinks [$output getNet]]
          if { [llength $below] > 0 } {
            lappend units [list [list [clock_trim_pin_name $iterm]] $below gate]
          }
        }
      }
    }
    if { [llength $registers] == 0 } {
      continue
    }
    set driver [clock_trim_driver $net]
    if { !$feeds_tree && $driver != "NULL" && [regexp {^(BUF|HB)} [[$driver getMaster] getName]] } {
      lappend units [list [list "[$driver getName]/A"] $registers leaf]
    } else {
      lappend units [list $registers $registers pins]
    }
  }
  return $units
}

proc clock_trim_location { pins } {
  set block [ord::get_db_block]
  set x 0
  set y 0
  foreach pin $pins {
    set inst [$block findInst [file dirname $pin]]
    lassign [$inst getLocation] px py
    incr x $px
    incr y $py
  }
  set count [llength $pins]
  return [list [ord::dbu_to_microns [expr { $x / $count }]] [ord::dbu_to_microns [expr { $y / $count }]]]
}

proc clock_trim_insert { pins buffer_cell name } {
  insert_buffer -load_pins [clock_trim_pins $pins] -buffer_cell $buffer_cell \
    -location [clock_trim_location $pins] -buffer_name $name -net_name ${name}_net
}

# Registers that share a net with the tree's own buffers sit on a long trunk
# wire, which broke the 60 ps clock-pin slew at TT in R12: each such group
# gets a buffer of its own beside it.
proc clock_trim_trunk_loads { root buffer_cell prefix } {
  set count 0
  foreach unit [clock_trim_units $root] {
    lassign $unit delay_pins registers kind
    if { $kind == "pins" } {
      clock_trim_insert $registers $buffer_cell ${prefix}_leaf_$count
      incr count
    }
  }
  puts "Clock trim $prefix: $count register groups on trunk nets given a leaf buffer"
}

# Delay every unit whose earliest register is more than window below the
# latest register, a buffer a round, without pushing its own latest register
# past that mark. With the 99th percentile as the mark, 1% of the partition's
# registers stayed up to 28 ps above it. The routed database is trimmed
# again from extracted arrivals (parasitics spef), where each new net is
# timed without wire.
proc clock_trim_tree { root window buffer_cell step prefix { rounds 8 } { parasitics placement } } {
  set ::clock_trim_start [clock seconds]
  set count 0
  for { set round 0 } { $round < $rounds } { incr round } {
    if { $parasitics == "placement" } {
      estimate_parasitics -placement
    }
    set sinks [clock_trim_sinks $root]
    set arrival [dict create]
    foreach pin $sinks {
      dict set arrival $pin [clock_trim_arrival $pin]
    }
    set values [dict values $arrival]
    set late [tcl::mathfunc::max {*}$values]
    set early [expr { $late - $window }]
    puts [format "Clock trim %s round %d: %d registers, %.1f to %.1f ps, late mark %.1f ps, %d s" \
      $prefix $round [llength $sinks] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $late \
      [expr { [clock seconds] - $::clock_trim_start }]]

    # Gated branches first, then leaves outside any branch moved this round
    set moved [dict create]
    set inserted 0
    set units [clock_trim_units $root]
    foreach kind {gate leaf pins} {
      foreach unit $units {
        lassign $unit delay_pins registers unit_kind
        if { $unit_kind != $kind } {
          continue
        }
        set skip 0
        foreach pin $registers {
          if { [dict exists $moved $pin] } {
            set skip 1
            break
          }
        }
        if { $skip } {
          continue
        }
        set times [lmap pin $registers { dict get $arrival $pin }]
        set first [tcl::mathfunc::min {*}$times]
        set last [tcl::mathfunc::max {*}$times]
        if { $first < $early - $step / 2.0 && $last + $step <= $late } {
          clock_trim_insert $delay_pins $buffer_cell ${prefix}_delay_$count
          incr count
          incr inserted
          foreach pin $registers {
            dict set moved $pin 1
          }
        }
      }
    }
    if { $inserted == 0 } {
      break
    }
  }
  if { $parasitics == "placement" } {
    estimate_parasitics -placement
  }
  set values [lmap pin [clock_trim_sinks $root] { clock_trim_arrival $pin }]
  puts [format "Clock trim %s: %d delay buffers, registers at %.1f to %.1f ps" \
    $prefix $count [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

# Leaf buffers resized within cells, for steps finer than a delay buffer.
# In late mode the leaves within margin of the latest register take their
# fastest cell, a round at a time while the late mark falls. In fit mode
# every leaf takes the cell that best places its registers in the window
# below late. At SS the cells span about 13 ps at a leaf of ten registers,
# and their order is not their drive: BUFx6f was the fastest, BUFx4 the
# slowest.
proc clock_trim_unit_times { registers } {
  set times [lmap pin $registers { clock_trim_arrival $pin }]
  return [list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}

proc clock_trim_size { root cells mode prefix { late "" } { window 0 } { margin 3.0 } { rounds 4 } } {
  set block [ord::get_db_block]
  estimate_parasitics -placement
  set resized 0
  for { set round 0 } { $round < $rounds } { incr round } {
    set values [lmap pin [clock_trim_sinks $root] { clock_trim_arrival $pin }]
    set mark [tcl::mathfunc::max {*}$values]
    if { $mode == "fit" && $late != "" } {
      set mark $late
    }
    # A resized cell's nets, its input net among them, lose their estimated
    # wire until the next estimate, which made every leaf look 13 ps early.
    # So each leaf is timed with wires before any is resized, and the cells
    # are compared on their difference from the original, timed bare.
    set units {}
    foreach unit [clock_trim_units $root] {
      lassign $unit delay_pins registers kind
      if { $kind == "leaf" } {
        lappend units [list [file dirname [lindex $delay_pins 0]] $registers {*}[clock_trim_unit_times $registers]]
      }
    }
    set changed 0
    foreach unit $units {
      lassign $unit name registers first_wired last_wired
      set inst [$block findInst $name]
      if { $mode == "late" && $last_wired < $mark - $margin } {
        continue
      }
      set original [[$inst getMaster] getName]
      set trials {}
      foreach cell [concat [lsearch -all -inline -exact -not $cells $original] [list $original]] {
        replace_cell $name $cell
        lappend trials $cell [clock_trim_unit_times $registers]
      }
      lassign [dict get $trials $original] first_bare last_bare
      set best $original
      set best_cost ""
      foreach {cell times} $trials {
        lassign $times first last
        set first [expr { $first - $first_bare + $first_wired }]
        set last [expr { $last - $last_bare + $last_wired }]
        if { $mode == "late" } {
          set cost $last
        } else {
          set cost [expr { 1000.0 * max(0.0, $last - $mark) + max(0.0, $mark - $window - $first) }]
        }
        if { $best_cost == "" || $cost < $best_cost - 0.1 || ($cell == $original && $cost <= $best_cost + 0.1) } {
          set best $cell
          set best_cost $cost
        }
      }
      if { $best != [[$inst getMaster] getName] } {
        replace_cell $name $best
      }
      if { $best != $original } {
        incr changed
      }
    }
    incr resized $changed
    estimate_parasitics -placement
    set values [lmap pin [clock_trim_sinks $root] { clock_trim_arrival $pin }]
    set new_mark [tcl::mathfunc::max {*}$values]
    puts [format "Clock trim %s %s sizing round %d: %d leaves resized, registers at %.1f to %.1f ps" \
      $prefix $mode $round $changed [tcl::mathfunc::min {*}$values] $new_mark]
    if { $mode == "fit" || $changed == 0 || $new_mark > $mark - 0.5 } {
      break
    }
  }
  return $resized
}

# The units that hold the late mark, for the log
proc clock_trim_late_units { root { count 5 } } {
  set rows {}
  foreach unit [clock_trim_units $root] {
    lassign $unit delay_pins registers kind
    lassign [clock_trim_unit_times $registers] first last
    lappend rows [list $last $first $kind [llength $registers] [lindex $delay_pins 0]]
  }
  foreach row [lrange [lsort -real -decreasing -index 0 $rows] 0 [expr { $count - 1 }]] {
    lassign $row last first kind size pin
    puts [format "  late unit %-5s %4d registers %.1f to %.1f ps at %s" $kind $size $first $last $pin]
  }
}

# Buffers at a root net, ahead of all its loads, until measure returns at
# least target. Each stands a step beyond the last, toward the die's centre
# line: placed on the driver, a chain of them piled within 2 um in R28, and
# global routing needed ten extra rounds around them.
proc clock_root_delay { net_name measure target buffer_cell prefix { limit 40 } { step 2.7 } } {
  set block [ord::get_db_block]
  set middle [expr { ([[$block getDieArea] yMin] + [[$block getDieArea] yMax]) / 2 }]
  set count 0
  while { [set value [uplevel #0 $measure]] < $target } {
    if { $count == $limit } {
      orfs_write_db $::env(RESULTS_DIR)/4_1_cts_balance_failed.odb
      error [format "%s: %.1f ps after %d delay buffers, target %.1f ps" $prefix $value $count $target]
    }
    set net [$block findNet $net_name]
    set loads {}
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] } {
        lappend loads [clock_trim_pin_name $iterm]
      }
    }
    set driver [clock_trim_driver $net]
    lassign [$driver getLocation] x y
    set y [expr { [ord::dbu_to_microns $y] + ($y < $middle ? $step : -$step) }]
    insert_buffer -net $net_name -load_pins [clock_trim_pins $loads] -buffer_cell $buffer_cell \
      -location [list [ord::dbu_to_microns $x] $y] \
      -buffer_name ${prefix}_$count -net_name ${prefix}_net_$count
    estimate_parasitics -placement
    incr count
  }
  puts [format "%s: %d delay buffers, %.1f ps against %.1f ps" $prefix $count $value $target]
  return $count
}

# ============================================================================
# Partitions at the top
# ============================================================================

# The tree builder took a hard block's clock pin for a register and put 15
# delay buffers ahead of it (R11); with the pin taken off, it balanced the
# partition's multiplexer input in the same way, 45 buffers deep. So the
# functional clock input (A1 of the AO22) of each multiplexer that feeds a
# partition comes off before the tree and goes back after it, and each pin
# then gets a buffer of its own.
proc part_clock_pins { } {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if { [$master isBlock] && ![string match fakeram* [$master getName]] } {
      lappend pins [$inst findITerm clk]
    }
  }
  return $pins
}

proc part_clock_detach { list_file } {
  set stream [open $list_file w]
  foreach iterm [part_clock_pins] {
    set net [$iterm getNet]
    if { $net == "NULL" } {
      error "partition clock pin [clock_trim_pin_name $iterm] is not connected"
    }
    set mux [clock_trim_driver $net]
    if { $mux == "NULL" || ![string match AO22* [[$mux getMaster] getName]] } {
      error "partition clock pin [clock_trim_pin_name $iterm] is not driven by a clock multiplexer"
    }
    set input [$mux findITerm A1]
    puts $stream "[[$iterm getInst] getName] [$mux getName] [[$input getNet] getName]"
    $input disconnect
  }
  close $stream
}

proc part_clock_attach { list_file buffer_cell } {
  set block [ord::get_db_block]
  set stream [open $list_file r]
  set pins {}
  while { [gets $stream line] >= 0 } {
    lassign $line inst_name mux_name net_name
    [[$block findInst $mux_name] findITerm A1] connect [$block findNet $net_name]

    # Buffer just outside the block's edge beside the pin
    set inst [$block findInst $inst_name]
    set pin_box [[$inst findITerm clk] getBBox]
    set box [$inst getBBox]
    set x [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2 }]
    set y [expr { ([$pin_box yMin] + [$pin_box yMax]) / 2 }]
    set offset [ord::microns_to_dbu 3.0]
    if { $x - [$box xMin] < [$box xMax] - $x } {
      set x [expr { [$box xMin] - $offset }]
    } else {
      set x [expr { [$box xMax] + $offset }]
    }
    estimate_parasitics -placement
    insert_buffer -load_pins [get_pins $inst_name/clk] -buffer_cell $buffer_cell \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name part_clock_buffer_[llength $pins] -net_name part_clock_[llength $pins]
    lappend pins $inst_name/clk
  }
  close $stream
  estimate_parasitics -placement
  return $pins
}

proc part_clock_insertion { file_name } {
  set stream [open $file_name r]
  set text [read $stream]
  close $stream
  if { ![regexp {mean ([0-9.]+)} $text -> mean] } {
    error "no mean clock insertion in $file_name"
  }
  return $mean
}

proc clock_mux_root { pattern } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [string match $pattern [$inst getName]] } {
      lappend found $inst
    }
  }
  if { [llength $found] != 1 } {
    error "[llength $found] clock multiplexers match $pattern"
  }
  return [[[lindex $found 0] findITerm Y] getNet]
}

proc clock_net_driven_pin { pin } {
  set block [ord::get_db_block]
  set iterm [[$block findInst [file dirname $pin]] findITerm [file tail $pin]]
  return [[$iterm getNet] getName]
}

# In func the partitions' registers, insertion included, meet the top's core
# tree; in shift group 4's two trees meet each other. Each side only ever
# gets later, so two passes settle both.
proc top_clock_balance { part_list insertion_file part_buffer delay_buffer tolerance } {
  set core_root [[clock_mux_root *u_clk_mux_core.u_cell] getName]
  set fabric_root [[clock_mux_root *u_clk_mux_fabric.u_cell] getName]
  set ::clock_core_sinks [clock_trim_sinks [[ord::get_db_block] findNet $core_root]]
  set ::clock_fabric_sinks [clock_trim_sinks [[ord::get_db_block] findNet $fabric_root]]
  set ::clock_part_insertion [part_clock_insertion $insertion_file]
  set parts [part_clock_attach $part_list $part_buffer]
  puts [format "Top clocks: %d core and %d fabric registers, %d partitions at %.1f ps insertion" \
    [llength $::clock_core_sinks] [llength $::clock_fabric_sinks] [llength $parts] $::clock_part_insertion]

  set test_mode [get_ports test_mode]
  for { set pass 0 } { $pass < 2 } { incr pass } {
    set_case_analysis 0 $test_mode
    set core [clock_trim_mean $::clock_core_sinks]
    set latest $core
    foreach pin $parts {
      set latest [expr { max($latest, [clock_trim_arrival $pin] + $::clock_part_insertion) }]
    }
    puts [format "Top clocks pass %d, func: core %.1f ps, latest partition %.1f ps" $pass $core $latest]
    if { $latest > $core + $tolerance } {
      clock_root_delay $core_root {clock_trim_mean $::clock_core_sinks} [expr { $latest - $tolerance / 2.0 }] \
        $delay_buffer core_clock_delay_$pass
      set core [clock_trim_mean $::clock_core_sinks]
    }
    foreach pin $parts {
      set ::clock_part_pin $pin
      clock_root_delay [clock_net_driven_pin $pin] \
        {expr { [clock_trim_arrival $::clock_part_pin] + $::clock_part_insertion }} \
        [expr { $core - $tolerance / 2.0 }] $delay_buffer part_clock_delay_${pass}_[lsearch $parts $pin]
    }
    unset_case_analysis $test_mode

    set_case_analysis 1 $test_mode
    set core [clock_trim_mean $::clock_core_sinks]
    set fabric [clock_trim_mean $::clock_fabric_sinks]
    puts [format "Top clocks pass %d, group 4: core %.1f ps, fabric %.1f ps" $pass $core $fabric]
    if { $fabric < $core - $tolerance } {
      clock_root_delay $fabric_root {clock_trim_mean $::clock_fabric_sinks} [expr { $core - $tolerance / 2.0 }] \
        $delay_buffer fabric_clock_delay_$pass
    } elseif { $core < $fabric - $tolerance } {
      clock_root_delay $core_root {clock_trim_mean $::clock_core_sinks} [expr { $fabric - $tolerance / 2.0 }] \
        $delay_buffer core_clock_delay_shift_$pass
    }
    unset_case_analysis $test_mode
  }
}

# A root named as a port, or as the pattern of a clock multiplexer's cell
proc clock_trim_root { name } {
  set bterm [[ord::get_db_block] findBTerm $name]
  if { $bterm != "NULL" } {
    return [$bterm getNet]
  }
  return [clock_mux_root $name]
}

# The tree builder clones the buffer that a generated clock is created on
# (clone_1_u_test.u_sclk_buf4.u_cell) and hangs part of its loads on the
# clone, which carries no clock: in shift the core tree then had no sclk4.
# A development tree cloned a clock multiplexer the same way, with its
# clock input left open (R11). Every clone of such a cell is merged back
# into it. Holding the multiplexers with dont_touch instead stopped repair
# after global routing, which must buffer their select nets (RSZ-3006).
proc clock_anchor_merge { } {
  set block [ord::get_db_block]
  set anchors {}
  foreach inst [$block getInsts] {
    if { [string match *u_clk_mux_*.u_cell [$inst getName]] } {
      lappend anchors [$inst getName]
    }
  }
  foreach clock [all_clocks] {
    foreach pin [get_property $clock sources] {
      if { [get_property $pin is_port] } {
        continue
      }
      lappend anchors [get_full_name [get_cells -of_objects $pin]]
    }
  }
  set merged 0
  foreach inst [$block getInsts] {
    if { ![regexp {^clone_[0-9]+_(.*)$} [$inst getName] -> original_name] } {
      continue
    }
    if { [lsearch -exact $anchors $original_name] < 0 } {
      continue
    }
    set original [clock_trim_output [$block findInst $original_name]]
    set clone_output [clock_trim_output $inst]
    set clone_net [$clone_output getNet]
    foreach iterm [$clone_net getITerms] {
      if { [$iterm isInputSignal] } {
        $iterm disconnect
        $iterm connect [$original getNet]
      }
    }
    puts "Clock anchor [$inst getName] merged into $original_name"
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $clone_net
    incr merged
  }
  return $merged
}

# A forwarded clock leaves from the shift clock's source buffer, 600 ps ahead
# of the registers it stands for, which breaks its own port budget. The
# gate in front of the port takes its clock from the tap of the register
# tree whose arrival, plus the gate and the wire to the port, meets the
# registers' mean. Delay buffers behind the gate then make the port's edge
# lag that mean: with the tap at the mean, the port's hold against it missed
# by 7.3 ps at SS and 20.3 ps at FF (R23), since a clock taken as data earns
# no credit for the tree it shares with the registers.
proc forwarded_clock_tap { port_name root registers lag delay_buffer { rounds 3 } { tolerance 15.0 } } {
  set block [ord::get_db_block]
  set net [[$block findBTerm $port_name] getNet]

  # The gate ahead of the port, past any port buffers
  for { set depth 0 } { $depth < 8 } { incr depth } {
    set gate [clock_trim_driver $net]
    if { $gate == "NULL" } {
      error "$port_name has no driver"
    }
    if { ![regexp {^(BUF|HB)} [[$gate getMaster] getName]] } {
      break
    }
    set net [[$gate findITerm A] getNet]
  }
  set clock_pin ""
  foreach iterm [$gate getITerms] {
    if { [$iterm isInputSignal] && [llength [get_property [get_pins [clock_trim_pin_name $iterm]] clocks]] > 0 } {
      set clock_pin $iterm
    }
  }
  if { $clock_pin == "" } {
    error "the gate ahead of $port_name has no clock input"
  }
  set pin_name [clock_trim_pin_name $clock_pin]
  set output_name [clock_trim_pin_name [clock_trim_output $gate]]
  set target [clock_trim_mean $registers]
  set x [[$gate getBBox] xMin]
  set y [[$gate getBBox] yMin]

  for { set round 0 } { $round <= $rounds } { incr round } {
    set arrival [clock_trim_arrival $output_name]
    set offset [expr { $arrival - [clock_trim_arrival $pin_name] }]
    puts [format "Forwarded clock %s: round %d, gate output at %.1f ps, registers' mean %.1f ps" \
      $port_name $round $arrival $target]
    if { abs($arrival - $target) <= $tolerance || $round == $rounds } {
      break
    }
    lassign [closest_tap [$root getName] $x $y $target 0.4 $offset] tap tap_net
    $clock_pin disconnect
    $clock_pin connect [$block findNet $tap_net]
    estimate_parasitics -placement
  }

  for { set count 0 } { $count < 16 } { incr count } {
    set port_net [[$block findBTerm $port_name] getNet]
    set driver [clock_trim_driver $port_net]
    set arrival [clock_trim_arrival [clock_trim_pin_name [clock_trim_output $driver]]]
    if { $arrival >= $target + $lag } {
      break
    }
    set box [$driver getBBox]
    insert_buffer -net [$port_net getName] -buffer_cell $delay_buffer \
      -location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]] \
      -buffer_name ${port_name}_delay_$count -net_name ${port_name}_delayed_$count
    estimate_parasitics -placement
  }
  puts [format "Forwarded clock %s: %d delay buffers, edge at %.1f ps, %.1f ps after the registers' mean" \
    $port_name $count $arrival [expr { $arrival - $target }]]
  if { $arrival < $target + $lag } {
    error "forwarded clock $port_name lags the registers' mean by less than $lag ps"
  }
}
