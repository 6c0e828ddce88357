# ============================================================================
# macro_util.tcl : macro queries and keep-outs
# ============================================================================

# Instances of a master, sorted by name
proc macros_of { master_name } {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] == $master_name } {
      lappend names [$inst getName]
    }
  }
  return [lsort -dictionary $names]
}

proc macro_width { name } {
  return [ord::dbu_to_microns [[[[ord::get_db_block] findInst $name] getMaster] getWidth]]
}

proc macro_height { name } {
  return [ord::dbu_to_microns [[[[ord::get_db_block] findInst $name] getMaster] getHeight]]
}

# Pin edge of a placed macro: the side where its signal pins lie
proc macro_pin_side { inst } {
  set box [$inst getBBox]
  set sum 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if { [$iterm getSigType] != "SIGNAL" } {
      continue
    }
    set pin_box [$iterm getBBox]
    set sum [expr { $sum + ([$pin_box xMin] + [$pin_box xMax]) / 2.0 }]
    incr count
  }
  if { $sum / $count < ([$box xMin] + [$box xMax]) / 2.0 } {
    return west
  }
  return east
}

# Keep-out in front of a pin edge: a partial placement blockage that leaves
# room for the hold buffers the SRAM inputs need
proc pin_edge_keepout { inst depth density } {
  set block [ord::get_db_block]
  set box [$inst getBBox]
  set depth_dbu [ord::microns_to_dbu $depth]
  if { [macro_pin_side $inst] == "west" } {
    set x1 [expr { [$box xMin] - $depth_dbu }]
    set x2 [$box xMin]
  } else {
    set x1 [$box xMax]
    set x2 [expr { [$box xMax] + $depth_dbu }]
  }
  set blockage [odb::dbBlockage_create $block $x1 [$box yMin] $x2 [$box yMax]]
  $blockage setMaxDensity $density
  return $blockage
}

proc report_macros { } {
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![[$inst getMaster] isBlock] } {
      continue
    }
    set box [$inst getBBox]
    puts [format "  %-40s %-18s %-4s %8.2f %8.2f %8.2f %8.2f  pins %s" [$inst getName] \
      [[$inst getMaster] getName] [$inst getOrient] \
      [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
      [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]] [macro_pin_side $inst]]
  }
}
