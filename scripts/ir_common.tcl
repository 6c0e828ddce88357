# ============================================================================
# ir_common.tcl : settings and procedures of the static drop runs
# ============================================================================

# ============================================================================
# Inputs
# ============================================================================

proc ir_fail {message} {
  puts "IR ERROR: $message"
  exit 1
}

proc ir_env {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    ir_fail "$name is not set"
  }
  return $default
}

proc ir_input {path what} {
  if {![file isfile $path] || ![file readable $path]} {
    ir_fail "$what $path is missing"
  }
  return $path
}

proc ir_lookup {values key} {
  if {[dict exists $values $key]} {
    return [dict get $values $key]
  }
  return 0.0
}

proc ir_read_text {path} {
  set channel [open $path r]
  set text [read $channel]
  close $channel
  return $text
}

# One table of a TOML file, as a dict of its plain key = value lines
proc ir_toml_table {path table} {
  set values {}
  set current ""
  foreach line [split [ir_read_text $path] \n] {
    set line [string trim [regsub {#.*$} $line ""]]
    if {[regexp {^\[+\s*([^\]]+?)\s*\]+$} $line -> name]} {
      set current $name
    } elseif {$current eq $table && [regexp {^([A-Za-z0-9_]+)\s*=\s*(\S+)$} $line -> key value]} {
      dict set values $key [string trim $value \"]
    }
  }
  return $values
}

# ============================================================================
# Settings
# ============================================================================

set ir_root     [file normalize [file join [file dirname [info script]] ..]]
set ir_level    [ir_env IR_LEVEL]
if {$ir_level ni {prx_part prx_top}} {
  ir_fail "IR_LEVEL is $ir_level, not prx_part or prx_top"
}
set ir_results  $ir_root/build/flow/results/asap7
set ir_build    [ir_env IR_BUILD $ir_root/build/ir]
set ir_odb      [ir_input [ir_env IR_ODB $ir_results/$ir_level/eco/6_final.odb] database]
set ir_limits   [ir_input [ir_env IR_LIMITS $ir_root/signoff/$ir_level.limits.toml] "limits file"]
set ir_out      [ir_env IR_OUT $ir_build/$ir_level]
set ir_part     [ir_env IR_PART $ir_build/prx_part]
set ir_part_lib [ir_env IR_PART_LIB $ir_results/prx_part/eco/prx_part_slow.lib]
file mkdir $ir_out
if {![info exists ::env(PLATFORM_DIR)]} {
  set ::env(PLATFORM_DIR) [ir_env FLOW_HOME]/platforms/asap7
}

# The slow corner (0.63 V, 100 C) has the supply of the requirement and about
# seven times the leakage of the typical corner. Switching current scales
# with the supply, so its drop in percent hardly depends on the corner.
set ir_supply_v       0.63
set ir_margin         1.25
set ir_fill_activity  0.5
set ir_sram_shift     0.1
set ir_slot_factor    5.0
set ir_func_activity  0.2
set ir_bump_pitch_um  50.0
set ir_bump_land_um   25.0
set ir_rails          {VDD VSS}
set ir_map_pixels     240
set ir_map_bin_um     10.8

# Each level is held to its share of the 3% budget, which is its share at
# 1.0 times power scaled by the margin
set ir_share_pct ""
if {[dict exists [ir_toml_table $ir_limits limits] ir_drop_pct]} {
  set ir_share_pct [dict get [ir_toml_table $ir_limits limits] ir_drop_pct]
}
if {![string is double -strict $ir_share_pct]} {
  ir_fail "$ir_limits has no numeric ir_drop_pct under \[limits\]"
}
set ir_limit_pct [expr {$ir_margin * $ir_share_pct}]

# SRAM power for IR, per macro
set ir_macro_w {}
dict for {macro mw} [ir_toml_table $ir_limits power.macro_mw] {
  if {![string is double -strict $mw]} {
    ir_fail "$ir_limits gives $macro no numeric power"
  }
  dict set ir_macro_w $macro [expr {$mw * 1e-3}]
}

set ir_failures 0
set ir_rows {}

# ============================================================================
# Design
# ============================================================================

# Slow Liberty of the flow's three Vts, the macros' typical-only views, the
# database, the mode's constraints and placement parasitics
proc ir_read_design {mode} {
  global ir_root ir_level ir_odb ir_macro_w
  set nldm $::env(PLATFORM_DIR)/lib/NLDM
  foreach vt {LVT RVT SLVT} {
    foreach family {AO INVBUF OA SEQ SIMPLE} {
      set views [glob -nocomplain $nldm/asap7sc7p5t_${family}_${vt}_SS_nldm_*.lib*]
      if {[llength $views] != 1} {
        ir_fail "expected one slow Liberty view of $family $vt, found [llength $views]"
      }
      read_liberty [lindex $views 0]
    }
  }
  foreach macro [dict keys $ir_macro_w] {
    read_liberty [ir_input $nldm/$macro.lib "Liberty view"]
  }
  if {$ir_level eq "prx_top"} {
    read_liberty [ir_input $::ir_part_lib "partition Liberty view"]
  }
  read_db $ir_odb

  # Global placement leaves cells off the rows, where their rails meet no
  # grid, so such a database is legalized in memory first
  if {[catch {check_placement} message]} {
    puts "IR: placement not legal ($message), legalized in memory"
    if {[catch {detailed_placement} message]} {
      ir_fail "legalizing $ir_odb failed: $message"
    }
  }

  # Sources: the partition's supply pins, the top's M9 straps under the
  # bumps. The grid analysis would fall back to other sources unasked.
  set block [ord::get_db_block]
  foreach rail $::ir_rails {
    set net [$block findNet $rail]
    if {$net eq "NULL" || [llength [$net getSWires]] == 0} {
      ir_fail "$ir_odb has no grid on $rail"
    }
    set layers {}
    foreach wire [$net getSWires] {
      foreach box [$wire getWires] {
        if {![$box isVia]} {
          dict set layers [[$box getTechLayer] getName] 1
        }
      }
    }
    set pins 0
    foreach port [$net getBTerms] {
      foreach pin [$port getBPins] {
        if {[$pin getPlacementStatus] in {PLACED FIRM LOCKED COVER}} {
          incr pins [llength [$pin getBoxes]]
        }
      }
    }
    if {$ir_level eq "prx_part" && $pins == 0} {
      ir_fail "$ir_odb has no placed $rail pins to feed the grid"
    }
    if {$ir_level eq "prx_top" && ![dict exists $layers M9]} {
      ir_fail "$ir_odb has no M9 straps on $rail for the bumps"
    }
  }

  read_sdc [ir_input $ir_root/constraints/${ir_level}_$mode.sdc constraints]
  source [ir_input $ir_root/flow/scripts/stage_setup.tcl "layer parasitics"]
  estimate_parasitics -placement

  # Generated clocks have no period until they are updated
  sta::update_generated_clks
}

# OpenSTA gives the networks of generated clocks (the shift clocks behind the
# test controller) the activity of data. Every pin of such a network gets two
# transitions a cycle of its clock instead.
proc ir_generated_clock_activity {} {
  set pins {}
  foreach pin [get_pins -hierarchical *] {
    set period 0.0
    foreach clock [get_property $pin clocks] {
      if {[get_property $clock is_generated]} {
        set period [get_property $clock period]
      }
    }
    if {$period > 0.0} {
      lappend pins $pin [expr {2.0 / [sta::time_ui_sta $period]}]
    }
  }
  foreach {pin density} $pins {
    sta::set_power_pin_activity $pin $density 0.5
  }
  return [expr {[llength $pins] / 2}]
}

# Transitions per time unit for a number of transitions per cycle of a clock
proc ir_density {activity clock} {
  return [expr {$activity / [get_property [get_clocks $clock] period]}]
}

# Every pin of a gated clock tree, from the gate's output through buffers and
# inverters to the registers
proc ir_gated_tree_pins {gate} {
  set pins {}
  set outputs [get_pins -of_objects $gate -filter "direction == output"]
  while {[llength $outputs]} {
    set next {}
    foreach output $outputs {
      lappend pins $output
      set net [get_nets -quiet -of_objects $output]
      if {$net in {"" NULL}} {
        continue
      }
      foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
        lappend pins $load
        set cell [get_cells -of_objects $load]
        if {[regexp {^(BUF|INV|HB|CKINV)} [get_property $cell ref_name]]} {
          lappend next {*}[get_pins -of_objects $cell -filter "direction == output"]
        }
      }
    }
    set outputs $next
  }
  return $pins
}

# Opens every clock gate, so that its tree runs at the rate of the clock at
# the gate's clock pin. OpenSTA passes no clock through a gate whose enable is
# held constant, and would otherwise treat the tree as data.
proc ir_open_gates {} {
  set gates [get_cells -quiet -filter "ref_name =~ ICG*" *]
  foreach gate $gates {
    set clocks [get_property [get_pins -of_objects $gate -filter "name == CLK"] clocks]
    if {![llength $clocks]} {
      ir_fail "clock gate [get_full_name $gate] has no clock"
    }
    set period [get_property [lindex $clocks 0] period]
    set_power_activity -pins [ir_gated_tree_pins $gate] -density [expr {2.0 / $period}]
  }
  return [llength $gates]
}

# OpenSTA propagates transition density, which adds up the toggles of all
# inputs of a gate, so adder and multiplier trees reach tens of transitions a
# cycle. Each propagated output is held to 2p(1 - p) transitions a cycle of
# the clock, the rate of a signal of probability p that is drawn afresh every
# cycle. Both are bounds of the glitch-free activity, so the lower is kept.
# Returns the power of the design before and after, in W.
proc ir_bound_activity {clock} {
  set scene [sta::cmd_scene]
  set before [lindex [sta::design_power $scene] 3]
  set period [sta::time_ui_sta [get_property [get_clocks $clock] period]]
  set bounded {}
  foreach pin [get_pins -hierarchical -filter "direction == output" *] {
    lassign [get_property $pin activity] density duty origin
    if {$origin ne "propagated"} {
      continue
    }
    set bound [expr {2.0 * $duty * (1.0 - $duty) / $period}]
    if {$density > $bound} {
      lappend bounded $pin $bound $duty
    }
  }
  foreach {pin density duty} $bounded {
    sta::set_power_pin_activity $pin $density $duty
  }
  set after [lindex [sta::design_power $scene] 3]
  puts [format "IR: %d outputs bounded, %.3f mW before, %.3f mW after" \
    [expr {[llength $bounded] / 3}] [expr {1e3 * $before}] [expr {1e3 * $after}]]
  return [list $before $after]
}

# ============================================================================
# Power
# ============================================================================

# The power table gives each leaf instance its group, its Liberty power and
# its dynamic and leakage power in W. The grid analysis adds the Liberty
# power by itself, so every case later gives each instance its target less
# that. An SRAM draws its figure times the factor. A partition's view has no
# power, and the caller gives it its own run's. The table is written to
# NAME.tsv.
proc ir_power_table {name sram_factor group_proc} {
  global ir_out ir_macro_w ir_limits
  set scene [sta::cmd_scene]
  set table {}
  set skipped 0
  set file [open $ir_out/$name.tsv w]
  puts $file "instance\tcell\tgroup\tliberty_w\tdynamic_w\tleakage_w"
  foreach inst [sta::network_leaf_instances] {
    set db_inst [sta::sta_to_db_inst $inst]
    set master [[$db_inst getMaster] getName]
    if {[$inst liberty_cell] eq "NULL"} {
      if {[[$db_inst getMaster] getType] eq "BLOCK"} {
        ir_fail "macro $master ([$db_inst getName]) has no power figure in $ir_limits, so no view was read"
      }
      foreach mterm [[$db_inst getMaster] getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
          ir_fail "cell $master ([$db_inst getName]) has signal pins but no Liberty view"
        }
      }
      incr skipped
      continue
    }
    lassign [sta::instance_power $inst $scene] internal switching leakage total
    if {$master eq "prx_part"} {
      set dynamic 0.0
      set leakage 0.0
    } elseif {[[$db_inst getMaster] getType] eq "BLOCK"} {
      if {![dict exists $ir_macro_w $master]} {
        ir_fail "no power figure for macro $master ([$db_inst getName])"
      }
      set dynamic [expr {$sram_factor * [dict get $ir_macro_w $master]}]
      set leakage 0.0
    } else {
      set dynamic [expr {$internal + $switching}]
    }
    set group [$group_proc $db_inst]
    dict set table [$db_inst getName] [list $group $total $dynamic $leakage $db_inst]
    puts $file [join [list [$db_inst getName] $master $group $total $dynamic $leakage] \t]
  }
  close $file
  puts "IR: $name: [dict size $table] instances with Liberty power, $skipped physical-only cells left out"
  return $table
}

# Sums by group: dynamic and leakage power of the cells, and macro power
proc ir_group_totals {table} {
  set totals {}
  dict for {name row} $table {
    lassign $row group liberty dynamic leakage db_inst
    if {![dict exists $totals $group]} {
      dict set totals $group {0.0 0.0 0.0}
    }
    lassign [dict get $totals $group] cells_dynamic cells_leakage macros
    if {[[$db_inst getMaster] getType] eq "BLOCK"} {
      set macros [expr {$macros + $dynamic}]
    } else {
      set cells_dynamic [expr {$cells_dynamic + $dynamic}]
      set cells_leakage [expr {$cells_leakage + $leakage}]
    }
    dict set totals $group [list $cells_dynamic $cells_leakage $macros]
  }
  return $totals
}

# A level's totals, as the top reads them for each partition
proc ir_write_totals {name dynamic leakage sram} {
  set file [open $::ir_out/$name.totals w]
  puts $file "dynamic_w $dynamic"
  puts $file "leakage_w $leakage"
  puts $file "sram_w    $sram"
  puts $file "odb       $::ir_odb"
  close $file
}

proc ir_read_totals {path} {
  set totals {}
  foreach line [split [ir_read_text [ir_input $path "partition power"]] \n] {
    if {[llength $line] == 2} {
      dict set totals [lindex $line 0] [lindex $line 1]
    }
  }
  foreach key {dynamic_w leakage_w sram_w odb} {
    if {![dict exists $totals $key]} {
      ir_fail "$path has no $key"
    }
  }
  foreach key {dynamic_w leakage_w sram_w} {
    if {![string is double -strict [dict get $totals $key]]} {
      ir_fail "$path gives no number for $key"
    }
  }
  puts "IR: partition power from $path, database [dict get $totals odb]"
  return $totals
}

# Gives every instance of the table its target power less its Liberty
# power, and every other target (a tap) its power. Targets is a dict of
# instance name to power in W; the rest of the table draws nothing.
proc ir_apply {table targets} {
  set scene [sta::cmd_scene]
  dict for {name row} $table {
    lassign $row group liberty dynamic leakage db_inst
    set target 0.0
    if {[dict exists $targets $name]} {
      set target [dict get $targets $name]
    }
    psm::set_inst_power $db_inst $scene [expr {$target - $liberty}]
  }
  dict for {name target} $targets {
    if {![dict exists $table $name]} {
      set db_inst [[ord::get_db_block] findInst $name]
      if {$db_inst eq "NULL"} {
        ir_fail "no instance $name in $::ir_odb"
      }
      psm::set_inst_power $db_inst $scene $target
    }
  }
}

proc ir_sum {targets} {
  return [expr double([join [concat 0 [dict values $targets]] +])]
}

# ============================================================================
# Partitions at the top
# ============================================================================

# A partition's view joins all of its supply pins at one node, which would
# draw its whole current at the middle of every strap. Each supply strap of
# each partition is therefore cut into taps about one strap pitch long, which
# take the partition's place on the grid (in memory only). Returns each
# partition's taps by rail, with their centres in the partition's own
# coordinates.
proc ir_partition_taps {} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set step  [expr {int(5.4 * $dbu)}]
  set pieces {}
  set masters {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "prx_part"} {
      continue
    }
    set width  [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set x0 [[$inst getBBox] xMin]
    set y0 [[$inst getBBox] yMin]
    set orient [$inst getOrient]
    foreach rail $::ir_rails {
      set iterm [$inst findITerm $rail]
      if {[$iterm getNet] eq "NULL"} {
        ir_fail "[$inst getName]/$rail is not on a supply net"
      }
      foreach mpin [[$iterm getMTerm] getMPins] {
        foreach box [$mpin getGeometry] {
          lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] xl yl xh yh
          if {$orient in {MY R180}} {
            lassign [list [expr {$width - $xh}] [expr {$width - $xl}]] xl xh
          }
          if {$orient in {MX R180}} {
            lassign [list [expr {$height - $yh}] [expr {$height - $yl}]] yl yh
          }
          set horizontal [expr {$xh - $xl >= $yh - $yl}]
          set length [expr {$horizontal ? $xh - $xl : $yh - $yl}]
          set count  [expr {max(1, int(round(double($length) / $step)))}]
          set piece  [expr {$length / $count}]
          set tap_w  [expr {$horizontal ? $piece : $xh - $xl}]
          set tap_h  [expr {$horizontal ? $yh - $yl : $piece}]
          set layer  [[$box getTechLayer] getName]
          set master ir_tap_${rail}_${layer}_${tap_w}x$tap_h
          dict set masters $master [list $rail $layer $tap_w $tap_h]
          for {set index 0} {$index < $count} {incr index} {
            set offset [expr {$index < $count - 1 ? $index * $piece : $length - $piece}]
            if {$horizontal} {
              set x [expr {$xl + $offset}]
              set y $yl
            } else {
              set x $xl
              set y [expr {$yl + $offset}]
            }
            set centre_x [expr {$x + $tap_w / 2}]
            set centre_y [expr {$y + $tap_h / 2}]
            if {$orient in {MY R180}} {
              set centre_x [expr {$width - $centre_x}]
            }
            if {$orient in {MX R180}} {
              set centre_y [expr {$height - $centre_y}]
            }
            lappend pieces $inst $rail $master [expr {$x0 + $x}] [expr {$y0 + $y}] $centre_x $centre_y
          }
        }
      }
    }
  }

  # The masters come from a LEF of their own, so that the timer knows them
  set lef $::ir_out/ir_taps.lef
  set file [open $lef w]
  puts $file "VERSION 5.8 ;"
  puts $file "BUSBITCHARS \"\[\]\" ;"
  puts $file "DIVIDERCHAR \"/\" ;"
  dict for {master shape} $masters {
    lassign $shape rail layer tap_w tap_h
    set size_x [format %.3f [expr {double($tap_w) / $dbu}]]
    set size_y [format %.3f [expr {double($tap_h) / $dbu}]]
    puts $file "MACRO $master"
    puts $file "  CLASS BLOCK ;"
    puts $file "  ORIGIN 0 0 ;"
    puts $file "  SIZE $size_x BY $size_y ;"
    puts $file "  PIN $rail"
    puts $file "    DIRECTION INOUT ;"
    puts $file "    USE [expr {$rail eq "VDD" ? "POWER" : "GROUND"}] ;"
    puts $file "    PORT"
    puts $file "      LAYER $layer ;"
    puts $file "        RECT 0 0 $size_x $size_y ;"
    puts $file "    END"
    puts $file "  END $rail"
    puts $file "END $master"
  }
  puts $file "END LIBRARY"
  close $file
  read_lef $lef

  set taps {}
  set db [ord::get_db]
  foreach {inst rail master x y centre_x centre_y} $pieces {
    set names {}
    if {[dict exists $taps [$inst getName] $rail]} {
      set names [dict get $taps [$inst getName] $rail]
    }
    set name ir_tap_[$inst getName]_${rail}_[expr {[llength $names] / 3}]
    set tap [odb::dbInst_create $block [$db findMaster $master] $name]
    $tap setOrigin $x $y
    $tap setPlacementStatus FIRM
    [$tap findITerm $rail] connect [[$inst findITerm $rail] getNet]
    dict set taps [$inst getName] $rail [lappend names $name $centre_x $centre_y]
  }
  dict for {part rails} $taps {
    foreach rail $::ir_rails {
      [[$block findInst $part] findITerm $rail] disconnect
    }
  }
  puts "IR: [expr {[llength $pieces] / 7}] taps on the partitions' supply pins"
  return $taps
}

# The partition's power by square bin in its own coordinates, written to
# NAME.map, so that the top draws each partition's current where the
# partition draws it. A macro is spread over the bins under it.
proc ir_write_power_map {name table} {
  set block [ord::get_db_block]
  set bin [expr {int($::ir_map_bin_um * [$block getDbUnitsPerMicron])}]
  set bins {}
  dict for {inst row} $table {
    lassign $row group liberty dynamic leakage db_inst
    set box [$db_inst getBBox]
    if {[[$db_inst getMaster] getType] eq "BLOCK"} {
      set columns [list [expr {[$box xMin] / $bin}] [expr {([$box xMax] - 1) / $bin}]]
      set rows    [list [expr {[$box yMin] / $bin}] [expr {([$box yMax] - 1) / $bin}]]
    } else {
      set columns [lrepeat 2 [expr {([$box xMin] + [$box xMax]) / 2 / $bin}]]
      set rows    [lrepeat 2 [expr {([$box yMin] + [$box yMax]) / 2 / $bin}]]
    }
    lassign $columns column_low column_high
    lassign $rows row_low row_high
    set share [expr {($dynamic + $leakage) / (($column_high - $column_low + 1) * ($row_high - $row_low + 1))}]
    for {set column $column_low} {$column <= $column_high} {incr column} {
      for {set row $row_low} {$row <= $row_high} {incr row} {
        dict set bins "$column $row" [expr {[ir_lookup $bins "$column $row"] + $share}]
      }
    }
  }
  set file [open $::ir_out/$name.map w]
  puts $file "bin_um $::ir_map_bin_um"
  dict for {key power} $bins {
    puts $file "$key $power"
  }
  close $file
}

proc ir_read_power_map {path} {
  set lines [split [string trim [ir_read_text [ir_input $path "partition power map"]]] \n]
  if {[lindex $lines 0] ne "bin_um $::ir_map_bin_um"} {
    ir_fail "$path is not binned at $::ir_map_bin_um um"
  }
  set bins {}
  foreach line [lrange $lines 1 end] {
    lassign $line column row power
    dict set bins "$column $row" $power
  }
  return $bins
}

# Spreads each partition's power over its taps, rail by rail, as its power
# map lies over them
proc ir_spread {targets taps part_powers map} {
  set bin [expr {int($::ir_map_bin_um * [[ord::get_db_block] getDbUnitsPerMicron])}]
  dict for {part rails} $taps {
    dict for {rail entries} $rails {
      set count {}
      foreach {name x y} $entries {
        dict incr count "[expr {$x / $bin}] [expr {$y / $bin}]"
      }
      set weights {}
      set total 0.0
      foreach {name x y} $entries {
        set key "[expr {$x / $bin}] [expr {$y / $bin}]"
        set weight [expr {[ir_lookup $map $key] / [dict get $count $key]}]
        lappend weights $name $weight
        set total [expr {$total + $weight}]
      }
      if {$total <= 0.0} {
        ir_fail "the power map of $part lies under none of its $rail taps"
      }
      foreach {name weight} $weights {
        dict set targets $name [expr {[dict get $part_powers $part] * $weight / $total}]
      }
    }
  }
  return $targets
}

# ============================================================================
# Grid
# ============================================================================

# VDD and VSS bumps alternate on a 50 um checkerboard centred on the die,
# with as many rows and columns as keep every 25 um land inside it. Each bump
# feeds the top-layer nodes of its net within its land.
proc ir_bump_file {rail} {
  global ir_bump_pitch_um ir_bump_land_um ir_supply_v ir_out
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set width   [expr {[$die dx] / double($dbu)}]
  set height  [expr {[$die dy] / double($dbu)}]
  set columns [expr {int(($width - $ir_bump_land_um) / $ir_bump_pitch_um) + 1}]
  set rows    [expr {int(($height - $ir_bump_land_um) / $ir_bump_pitch_um) + 1}]
  set x0 [expr {[$die xMin] / double($dbu) + ($width - ($columns - 1) * $ir_bump_pitch_um) / 2.0}]
  set y0 [expr {[$die yMin] / double($dbu) + ($height - ($rows - 1) * $ir_bump_pitch_um) / 2.0}]
  set parity  [expr {$rail eq "VDD" ? 0 : 1}]
  set volts   [expr {$rail eq "VDD" ? $ir_supply_v : 0.0}]
  set path $ir_out/bumps_$rail.csv
  set file [open $path w]
  set count 0
  for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
      if {($column + $row) % 2 != $parity} {
        continue
      }
      set x [expr {$x0 + $column * $ir_bump_pitch_um}]
      set y [expr {$y0 + $row * $ir_bump_pitch_um}]
      puts $file [format "%.3f,%.3f,%.3f,%.3f" $x $y $ir_bump_land_um $volts]
      incr count
    }
  }
  close $file
  if {$count == 0} {
    ir_fail "the die is smaller than one bump land"
  }
  puts "IR: $rail: $count bumps in $path"
  return $path
}

# Solves one rail and returns the worst drop in V. The partition is fed at
# its supply pins, the top at its bumps.
proc ir_solve {case rail} {
  global ir_level ir_out
  set options [list -net $rail -voltage_file $ir_out/${case}_$rail.csv]
  if {$ir_level eq "prx_top"} {
    lappend options -vsrc [ir_bump_file $rail]
  }
  if {[catch {tee -variable report [list analyze_power_grid {*}$options]} message]} {
    ir_fail "$case $rail: grid analysis failed: $message"
  }
  if {![regexp {Worstcase IR drop:\s*(\S+)\s*V} $report -> drop]} {
    ir_fail "$case $rail: no worst drop in the analysis report"
  }
  return $drop
}

# Prints and records one verdict. A case with judged 0 is kept for its map.
proc ir_verdict {case rail power_w drop_v judged} {
  global ir_supply_v ir_limit_pct ir_failures ir_rows ir_level
  set drop_mv  [expr {1000.0 * $drop_v}]
  set drop_pct [expr {100.0 * $drop_v / $ir_supply_v}]
  if {!$judged} {
    set verdict "MAP"
  } elseif {$drop_pct <= $ir_limit_pct} {
    set verdict "PASS"
  } else {
    set verdict "FAIL"
    incr ir_failures
  }
  set row [format "%-8s %-8s %-4s %9.3f %8.2f %7.3f %7.2f  %s" \
    $ir_level $case $rail [expr {1e3 * $power_w}] $drop_mv $drop_pct $ir_limit_pct $verdict]
  lappend ir_rows $row
  puts "IR: $row"
}

proc ir_summary {note} {
  global ir_rows ir_failures ir_odb
  puts ""
  puts "Static drop, slow corner 0.63 V, database $ir_odb"
  puts [format "%-8s %-8s %-4s %9s %8s %7s %7s  %s" level case rail power_mW drop_mV drop_% limit_% verdict]
  foreach row $ir_rows {
    puts $row
  }
  foreach line $note {
    puts "note: $line"
  }
  if {$ir_failures} {
    puts "IR FAIL: $ir_failures case(s) over the limit"
    exit 1
  }
  if {[llength [lsearch -all -regexp $ir_rows {PASS$}]] == 0} {
    puts "IR MAPPED: nothing judged"
    return
  }
  puts "IR PASS"
}

# ============================================================================
# Maps
# ============================================================================

# Blue, cyan, green, yellow and red from none to full scale
proc ir_colour {level} {
  set stops {{0 0 255} {0 255 255} {0 255 0} {255 255 0} {255 0 0}}
  set position [expr {min(1.0, max(0.0, $level)) * 4.0}]
  set index [expr {min(3, int($position))}]
  set fraction [expr {$position - $index}]
  set colour {}
  foreach low [lindex $stops $index] high [lindex $stops $index+1] {
    lappend colour [expr {int($low + ($high - $low) * $fraction)}]
  }
  return [binary format ccc {*}$colour]
}

# A PNG of the worst drop per pixel, from blue at none to red at the worst
# of the map, with white where the drop is over the limit and dark grey
# where nothing is. Instance terminals come from the analysis' voltage file.
# A macro fills its outline with its one value, and a partition's tap the
# strap pitch around it.
proc ir_map {case rail} {
  global ir_out ir_supply_v ir_limit_pct ir_map_pixels
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set scale [expr {double($ir_map_pixels) / max([$die dx], [$die dy])}]
  set width  [expr {int(ceil([$die dx] * $scale))}]
  set height [expr {int(ceil([$die dy] * $scale))}]
  set reach  [expr {int(2.7 * $dbu)}]
  set worst {}
  set full 0.0

  set lines [split [ir_read_text [ir_input $ir_out/${case}_$rail.csv "voltage file"]] \n]
  foreach line [lrange $lines 1 end] {
    set fields [split $line ,]
    if {[llength $fields] < 6} {
      continue
    }
    lassign [lrange $fields end-4 end] terminal layer x y volts
    set name [join [lrange $fields 0 end-5] ,]
    set drop [expr {$rail eq "VSS" ? $volts : $ir_supply_v - $volts}]
    set full [expr {max($full, $drop)}]
    set x [expr {int($x * $dbu)}]
    set y [expr {int($y * $dbu)}]
    set box [list $x $y $x $y]
    set inst [$block findInst $name]
    if {[string match ir_tap_* $name]} {
      set box [list [expr {$x - $reach}] [expr {$y - $reach}] [expr {$x + $reach}] [expr {$y + $reach}]]
    } elseif {$inst ne "NULL" && [[$inst getMaster] getType] eq "BLOCK"} {
      set outline [$inst getBBox]
      set box [list [$outline xMin] [$outline yMin] [$outline xMax] [$outline yMax]]
    }
    lassign $box x_low y_low x_high y_high
    set column_low  [expr {max(0, int(($x_low - [$die xMin]) * $scale))}]
    set column_high [expr {min($width - 1, int(($x_high - [$die xMin]) * $scale))}]
    set row_low     [expr {max(0, int(($y_low - [$die yMin]) * $scale))}]
    set row_high    [expr {min($height - 1, int(($y_high - [$die yMin]) * $scale))}]
    for {set row $row_low} {$row <= $row_high} {incr row} {
      for {set column $column_low} {$column <= $column_high} {incr column} {
        set pixel [expr {($height - 1 - $row) * $width + $column}]
        if {![dict exists $worst $pixel] || [dict get $worst $pixel] < $drop} {
          dict set worst $pixel $drop
        }
      }
    }
  }

  set limit_v [expr {$ir_limit_pct / 100.0 * $ir_supply_v}]
  set full [expr {max($full, 1e-9)}]
  set raw ""
  for {set row 0} {$row < $height} {incr row} {
    append raw \x00
    for {set column 0} {$column < $width} {incr column} {
      set pixel [expr {$row * $width + $column}]
      if {![dict exists $worst $pixel]} {
        append raw [binary format ccc 40 40 40]
      } elseif {[dict get $worst $pixel] > $limit_v} {
        append raw [binary format ccc 255 255 255]
      } else {
        append raw [ir_colour [expr {[dict get $worst $pixel] / $full}]]
      }
    }
  }

  set path $ir_out/${::ir_level}_${case}_$rail.png
  set file [open $path wb]
  puts -nonewline $file "\x89PNG\r\n\x1a\n"
  foreach {type data} [list IHDR [binary format IIccccc $width $height 8 2 0 0 0] \
                            IDAT [zlib compress $raw] IEND ""] {
    set body [binary format a4 $type]$data
    puts -nonewline $file [binary format I [string length $data]]$body
    puts -nonewline $file [binary format I [zlib crc32 $body]]
  }
  close $file
  puts [format "IR: map %s, red at %.2f mV" $path [expr {1e3 * $full}]]
}
