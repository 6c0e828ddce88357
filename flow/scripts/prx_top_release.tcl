# ============================================================================
# prx_top_release.tcl : top placement guides off before resizing
# ============================================================================
# The through-bus registers stay fixed at their pins through global
# placement. The resizer sizes them in place, so they are released here
# for the detailed placer to legalize.

source $::env(PRX_SCRIPTS)/keepout_remove.tcl

set released 0
foreach inst [[ord::get_db_block] getInsts] {
  if { [$inst getPlacementStatus] == "FIRM" && ![[$inst getMaster] isBlock] } {
    $inst setPlacementStatus PLACED
    incr released
  }
}
puts "Released $released fixed registers"

# Clock gates at the centre of their registers. Global placement pulls a
# gate to the logic of its enable, so in R20 the egress FIFO's 64 gates
# stood in two clusters where global routing overflowed. The move alone did
# not cure that overflow (R21), which the rule change before routing did.
set moved 0
foreach inst [[ord::get_db_block] getInsts] {
  if { ![string match ICG* [[$inst getMaster] getName]] } { continue }
  set net [[$inst findITerm GCLK] getNet]
  if { $net == "NULL" } { continue }
  set registers {}
  foreach iterm [$net getITerms] {
    if { [$iterm getInst] == $inst } { continue }
    if { ![[[$iterm getInst] getMaster] isSequential] } {
      set registers {}
      break
    }
    lappend registers [$iterm getInst]
  }
  if { [llength $registers] == 0 } { continue }
  set x 0
  set y 0
  foreach register $registers {
    set box [$register getBBox]
    set x [expr { $x + ([$box xMin] + [$box xMax]) / 2 }]
    set y [expr { $y + ([$box yMin] + [$box yMax]) / 2 }]
  }
  set master [$inst getMaster]
  $inst setLocation [expr { $x / [llength $registers] - [$master getWidth] / 2 }] \
    [expr { $y / [llength $registers] - [$master getHeight] / 2 }]
  incr moved
}
puts "Moved $moved clock gates to their registers"
