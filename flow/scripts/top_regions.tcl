# ============================================================================
# top_regions.tcl : through-bus stages held near their pins
# ============================================================================
# Stage 1 takes thru_in and must sit within reach of the north pins, stage 2
# drives thru_out and must sit within reach of the south pins. The registers
# are found from the ports, through any buffers or inverters in between.

proc single_input_cell { inst } {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

proc cell_output_net { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

proc cell_input_net { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] } {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# Flops whose D pin a port reaches
proc flops_after_port { bterm } {
  set flops {}
  set nets [list [$bterm getNet]]
  for { set depth 0 } { $depth < 4 && [llength $nets] > 0 } { incr depth } {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if { [[$iterm getMTerm] getName] == "D" && [[$inst getMaster] isSequential] } {
          lappend flops $inst
        } elseif { [$iterm isInputSignal] && [single_input_cell $inst] } {
          lappend next [cell_output_net $inst]
        }
      }
    }
    set nets $next
  }
  return $flops
}

# Flop whose output reaches a port
proc flop_before_port { bterm } {
  set net [$bterm getNet]
  for { set depth 0 } { $depth < 4 && $net != "NULL" } { incr depth } {
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver == "NULL" } {
      return "NULL"
    }
    if { [[$driver getMaster] isSequential] } {
      return $driver
    }
    if { ![single_input_cell $driver] } {
      return "NULL"
    }
    set net [cell_input_net $driver]
  }
  return "NULL"
}

proc hold_in_region { name insts x1 y1 x2 y2 } {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1] \
    [ord::microns_to_dbu $x2] [ord::microns_to_dbu $y2]
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts {
    $group addInst $inst
  }
  puts [format "Region %s: %d registers in (%.1f %.1f) (%.1f %.1f)" $name [llength $insts] $x1 $y1 $x2 $y2]
}

set block [ord::get_db_block]
set stage1 {}
set stage2 {}
foreach bterm [$block getBTerms] {
  if { [string match thru_in* [$bterm getName]] } {
    lappend stage1 {*}[flops_after_port $bterm]
  } elseif { [string match thru_out* [$bterm getName]] } {
    set flop [flop_before_port $bterm]
    if { $flop != "NULL" } {
      lappend stage2 $flop
    }
  }
}
set stage1 [lsort -unique $stage1]
set stage2 [lsort -unique $stage2]

# The legalizer keeps other cells out of a region, so the rows next to the
# pins stay free for the port buffers, and the halos are left out
set core [$block getCoreArea]
set edge_rows 6.0
set halo $::env(MACRO_ROWS_HALO_X)
set reach [expr { $::env(TOP_THRU_REACH) - 4.0 }]
set north [expr { [ord::dbu_to_microns [$core yMax]] - $edge_rows }]
set south [expr { [ord::dbu_to_microns [$core yMin]] + $edge_rows }]
set west [expr { $spine_west + $halo }]
set east [expr { $spine_east - $halo }]
hold_in_region thru_stage1 $stage1 $west [expr { $north - $reach + $edge_rows }] $east $north
hold_in_region thru_stage2 $stage2 $west $south $east [expr { $south + $reach - $edge_rows }]
