# ============================================================================
# pin_util.tcl : pin groups laid out along one die edge
# ============================================================================

# Ports whose names match any of the patterns, sorted by bus and bit
proc pin_group { patterns } {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if { [lsearch -exact {POWER GROUND} [$bterm getSigType]] >= 0 } {
      continue
    }
    foreach pattern $patterns {
      if { [string match $pattern $name] } {
        lappend names $name
        break
      }
    }
  }
  return [lsort -dictionary $names]
}

# Spans along the edge that a layer's supply wires take, widened by a margin
proc supply_spans { layer_name vertical margin } {
  set spans {}
  set block [ord::get_db_block]
  foreach net [$block getNets] {
    if { [lsearch -exact {POWER GROUND} [$net getSigType]] < 0 } {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if { [$box isVia] || [[$box getTechLayer] getName] != $layer_name } {
          continue
        }
        if { $vertical } {
          lappend spans [list [ord::dbu_to_microns [expr { [$box xMin] }]] \
                              [ord::dbu_to_microns [expr { [$box xMax] }]]]
        } else {
          lappend spans [list [ord::dbu_to_microns [expr { [$box yMin] }]] \
                              [ord::dbu_to_microns [expr { [$box yMax] }]]]
        }
      }
    }
  }
  set widened {}
  foreach span $spans {
    lappend widened [list [expr { [lindex $span 0] - $margin }] [expr { [lindex $span 1] + $margin }]]
  }
  return $widened
}

proc in_spans { value spans } {
  foreach span $spans {
    if { $value >= [lindex $span 0] && $value <= [lindex $span 1] } {
      return 1
    }
  }
  return 0
}

# Track offset and pitch of a layer across the edge
proc layer_track { layer_name vertical } {
  set block [ord::get_db_block]
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  if { $vertical } {
    set origins [$grid getGridX]
  } else {
    set origins [$grid getGridY]
  }
  set offset [ord::dbu_to_microns [lindex $origins 0]]
  set pitch [ord::dbu_to_microns [expr { [lindex $origins 1] - [lindex $origins 0] }]]
  return [list $offset $pitch]
}

# Place the pins in order from start to end along one edge, spread evenly
# over the free tracks of the layers given. Tracks that a supply wire covers
# are not used.
#   side: east, west, north or south; start and end in um along the edge
proc place_pin_row { names side start end layers } {
  set count [llength $names]
  if { $count == 0 } {
    return
  }
  set tech [[ord::get_db] getTech]
  set die [[ord::get_db_block] getDieArea]
  set vertical [expr { $side == "north" || $side == "south" }]

  set slots {}
  foreach layer $layers {
    lassign [layer_track $layer $vertical] offset pitch
    set blocked [supply_spans $layer $vertical 0.2]
    set track [expr { $offset + ceil(($start - $offset) / $pitch) * $pitch }]
    while { $track <= $end } {
      if { ![in_spans $track $blocked] } {
        lappend slots [list $track $layer]
      }
      set track [expr { $track + $pitch }]
    }
  }
  set slots [lsort -real -index 0 $slots]
  set free [llength $slots]
  if { $free < $count } {
    utl::error FLW 911 "$count pins need more than the $free free tracks on $side, $start to $end um."
  }

  for { set i 0 } { $i < $count } { incr i } {
    lassign [lindex $slots [expr { int(($i + 0.5) * $free / $count) }]] position layer
    set width [ord::dbu_to_microns [[$tech findLayer $layer] getWidth]]
    switch $side {
      east {
        set location [list [ord::dbu_to_microns [$die xMax]] $position]
        set size [list 0.4 $width]
      }
      west {
        set location [list [ord::dbu_to_microns [$die xMin]] $position]
        set size [list 0.4 $width]
      }
      north {
        set location [list $position [ord::dbu_to_microns [$die yMax]]]
        set size [list $width 0.4]
      }
      south {
        set location [list $position [ord::dbu_to_microns [$die yMin]]]
        set size [list $width 0.4]
      }
    }
    place_pin -pin_name [lindex $names $i] -layer $layer -location $location \
      -pin_size $size -force_to_die_boundary
  }
}
