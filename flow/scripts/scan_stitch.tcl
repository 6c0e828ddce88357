# ============================================================================
# scan_stitch.tcl : stitch scan chains by placement
# ============================================================================

source $::env(PRX_SCRIPTS)/scan_util.tcl

set block [ord::get_db_block]

# Flop locations in um: {name x y}
proc flop_points { insts } {
  set points {}
  foreach inst $insts {
    set box [$inst getBBox]
    lappend points [list [$inst getName] \
      [ord::dbu_to_microns [expr { ([$box xMin] + [$box xMax]) / 2 }]] \
      [ord::dbu_to_microns [expr { ([$box yMin] + [$box yMax]) / 2 }]]]
  }
  return $points
}

# Serpentine through bins along one axis; index 1 is x, 2 is y
proc sweep { points axis descending { bin 4.0 } } {
  set other [expr { $axis == 1 ? 2 : 1 }]
  set bins {}
  foreach point $points {
    dict lappend bins [expr { int(floor([lindex $point $axis] / $bin)) }] $point
  }
  set keys [lsort -integer [dict keys $bins]]
  if { $descending } {
    set keys [lreverse $keys]
  }
  set order {}
  set upward 1
  foreach key $keys {
    set sorted [lsort -real -index $other [dict get $bins $key]]
    if { !$upward } {
      set sorted [lreverse $sorted]
    }
    lappend order {*}$sorted
    set upward [expr { !$upward }]
  }
  return $order
}

# Split sorted points into count runs of near equal length
proc split_even { points count } {
  set runs {}
  set total [llength $points]
  for { set i 0 } { $i < $count } { incr i } {
    set first [expr { ($i * $total) / $count }]
    set last [expr { (($i + 1) * $total) / $count - 1 }]
    lappend runs [lrange $points $first $last]
  }
  return $runs
}

proc median { points axis } {
  set values [lsort -real [lmap point $points { lindex $point $axis }]]
  return [lindex $values [expr { [llength $values] / 2 }]]
}

# Out along one half and back along the other, so both ends lie on one side
proc loop_order { points axis split_axis out_descending } {
  set middle [median $points $split_axis]
  set first {}
  set second {}
  foreach point $points {
    if { [lindex $point $split_axis] >= $middle } {
      lappend first $point
    } else {
      lappend second $point
    }
  }
  return [concat [sweep $first $axis $out_descending] [sweep $second $axis [expr { !$out_descending }]]]
}

# Flops of one clock net kept together, each net's in the given order and
# the nets in the order they first appear. A hop between two gated clocks,
# whose leaves can differ by more than a flop's clock-to-output, costs hold
# buffers: on one floorplan of the top, 2,850 scan inputs missed hold after
# the tree with the chains in placement order, and 494 with them grouped
# (R51).
proc group_by_clock { order } {
  set block [ord::get_db_block]
  set groups [dict create]
  foreach point $order {
    set net [[[$block findInst [lindex $point 0]] findITerm CLK] getNet]
    dict lappend groups [expr { $net == "NULL" ? "" : [$net getName] }] $point
  }
  return [concat {*}[dict values $groups]]
}

# Net that a chain starts from: the port's net, or the output of the
# buffer that buffer_ports put behind it
proc chain_source { port_name } {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port_name]
  set net [$bterm getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create $block $port_name]
    $bterm connect $net
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads $iterm
    }
  }
  if { [llength $loads] == 1 } {
    set buffer [[lindex $loads 0] getInst]
    if { [string match BUF* [[$buffer getMaster] getName]] } {
      return [[$buffer findITerm Y] getNet]
    }
  }
  return $net
}

# Hang an output port on a chain's last net, past any output buffer, and
# drop the tie cell that held it in the RTL
proc chain_sink_port { port_name net } {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port_name]
  set old [$bterm getNet]
  set driver "NULL"
  if { $old != "NULL" } {
    foreach iterm [$old getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      }
    }
  }
  if { $driver != "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]] } {
    set input [[$driver getInst] findITerm A]
    set old [$input getNet]
    $input disconnect
    $input connect $net
  } else {
    # A port whose RTL tie left no buffer behind it gets one, so that the
    # chain's last flop does not drive the port and its own loads together
    # (R14: scan_out[0] and scan_out[2] had none)
    set cell BUFx4_ASAP7_75t_R
    if { [info exists ::env(SCAN_PORT_BUFFER)] } {
      set cell $::env(SCAN_PORT_BUFFER)
    }
    set master [[ord::get_db] findMaster $cell]
    if { $master == "NULL" } {
      error "no master $cell for the scan port buffer"
    }
    regsub -all {[^A-Za-z0-9_]} $port_name _ base
    set buffer [odb::dbInst_create $block $master scan_port_buffer_$base]
    set port_net [odb::dbNet_create $block scan_port_$base]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $port_net
    $bterm disconnect
    $bterm connect $port_net
    # Beside the port, inside the core; detailed placement legalizes it
    set core [$block getCoreArea]
    set pin [$bterm getBBox]
    set x [expr { min(max([$pin xMin], [$core xMin]), [$core xMax] - [$master getWidth]) }]
    set y [expr { min(max([$pin yMin], [$core yMin]), [$core yMax] - [$master getHeight]) }]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts "Scan port $port_name: buffer [$buffer getName] put in"
  }
  chain_drop_tie $old
}

proc chain_sink_pin { inst_name pin_name net } {
  set iterm [[[ord::get_db_block] findInst $inst_name] findITerm $pin_name]
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  chain_drop_tie $old
}

proc chain_drop_tie { net } {
  if { $net == "NULL" || [llength [$net getBTerms]] > 0 } {
    return
  }
  set iterms [$net getITerms]
  if { [llength $iterms] == 1 } {
    set inst [[lindex $iterms 0] getInst]
    if { [string match TIE* [[$inst getMaster] getName]] } {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
    }
  } elseif { [llength $iterms] == 0 } {
    odb::dbNet_destroy $net
  }
}

# Wire one chain; returns its last net
proc stitch { names source } {
  set block [ord::get_db_block]
  set net $source
  foreach name $names {
    set inst [$block findInst $name]
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
    if { $net == "NULL" } {
      set net [odb::dbNet_create $block "${name}_scan_qn"]
      [$inst findITerm QN] connect $net
    }
  }
  return $net
}

proc chain_record { name group scan_in scan_out points extra } {
  set cells {}
  set inversions 0
  foreach point $points {
    incr inversions
    lappend cells [format {{"inst": "%s", "inversions": %d}} \
      [string map {\\ \\\\ \" \\\"} [lindex $point 0]] $inversions]
  }
  return [format {{"name": "%s", "group": "%s", "scan_in": "%s", "scan_out": "%s", "length": %d, "output_inverted": %s%s, "cells": [%s]}} \
    $name $group $scan_in $scan_out [llength $points] \
    [expr { $inversions % 2 ? "true" : "false" }] $extra [join $cells ",\n    "]]
}

# ============================================================================
# Chains
# ============================================================================

set flops [flop_points [scan_flops]]
set records {}

if { $::env(DESIGN_NAME) == "prx_part" } {
  # Four slabs from the north, each a loop out west and back east, so
  # that every chain starts and ends near its pins on the east edge
  set slabs [split_even [lsort -real -decreasing -index 2 $flops] $::env(SCAN_CHAINS)]
  for { set i 0 } { $i < $::env(SCAN_CHAINS) } { incr i } {
    set order [loop_order [lindex $slabs $i] 1 2 1]
    set names [lmap point $order { lindex $point 0 }]
    set last [stitch $names [chain_source "scan_in\[$i\]"]]
    chain_sink_port "scan_out\[$i\]" $last
    lappend records [chain_record "chain$i" part "scan_in\[$i\]" "scan_out\[$i\]" $order ""]
    puts "Chain $i: [llength $names] flops"
  }
} else {
  # Segments to partition p run on its side of the spine, split by count:
  # the north partitions' scan pins lie at their north ends, the south
  # ones' at their south ends
  set by_y [lsort -real -decreasing -index 2 $flops]
  set split [expr { [llength $by_y] / 2 }]
  set north [lrange $by_y 0 [expr { $split - 1 }]]
  set south [lrange $by_y $split end]
  set halves [dict create]
  foreach {half points} [list north $north south $south] {
    set by_x [lsort -real -index 1 $points]
    set split [expr { [llength $by_x] / 2 }]
    dict set halves ${half}_west [lrange $by_x 0 [expr { $split - 1 }]]
    dict set halves ${half}_east [lrange $by_x $split end]
  }
  set quarter_of {0 north_west 1 south_west 2 north_east 3 south_east}
  set per_part [expr { $::env(SCAN_CHAINS) / 4 }]
  for { set part 0 } { $part < 4 } { incr part } {
    set quarter [dict get $quarter_of $part]
    set slabs [split_even [lsort -real -decreasing -index 2 [dict get $halves $quarter]] $per_part]
    if { [string match south* $quarter] } {
      set slabs [lreverse $slabs]
    }
    for { set j 0 } { $j < $per_part } { incr j } {
      set i [expr { $part * $per_part + $j }]
      set slab [lindex $slabs $j]
      if { [string match north* $quarter] } {
        set order [group_by_clock [loop_order $slab 2 1 1]]
      } else {
        set order [group_by_clock [sweep $slab 2 1]]
      }
      set names [lmap point $order { lindex $point 0 }]
      set last [stitch $names [chain_source "scan_in\[$i\]"]]
      chain_sink_pin "u_part$part" "scan_in\[$j\]" $last
      set extra [format {, "partition": {"inst": "u_part%d", "scan_in": "scan_in[%d]", "scan_out": "scan_out[%d]", "chain": "chain%d"}} \
        $part $j $j $j]
      lappend records [chain_record "chain$i" 4 "scan_in\[$i\]" "scan_out\[$i\]" $order $extra]
      puts "Chain $i: [llength $names] top flops, then u_part$part chain $j"
    }
  }
}

# Supplies of the cells that placement and stitching added
global_connect

# Chain map for the shift simulation: cells from scan_in to scan_out, with
# the inversions up to each cell's QN, and the register that drives SE
set enable [[scan_enable_register [lindex $::env(SCAN_ENABLE) 1]] getName]
set header [format {"level": "%s", "enable": "%s", "names": "odb instances"} \
  $::env(DESIGN_NAME) [string map {\\ \\\\} $enable]]
if { [env_var_exists_and_non_empty SCAN_PART_MAP] } {
  append header [format {, "partition_map": "%s"} $::env(SCAN_PART_MAP)]
}
set stream [open $::env(SCAN_MAP) w]
puts $stream "{$header, \"chains\": \[\n  [join $records ",\n  "]\n\]}"
close $stream
puts "Scan map written to $::env(SCAN_MAP)"
