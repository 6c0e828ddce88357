# ============================================================================
# prx_top_grt.tcl : top clock nets behind clock gates on default rules
# ============================================================================
# The egress FIFO's 64 gates each drive a subtree over the whole FIFO, and
# the tree builder gives each subtree's root a double-spaced rule. In R20
# and R21 those roots took most of the overflow where the FIFO stands, and
# global routing diverged. Every net behind a clock gate at the top routes
# on the default rule, at the cost of some clock slew (R23); the core and
# fabric trees keep the tree builder's rule.

set block [ord::get_db_block]
set released 0
foreach inst [$block getInsts] {
  if { ![string match ICG* [[$inst getMaster] getName]] } { continue }
  set nets [list [[$inst findITerm GCLK] getNet]]
  while { [llength $nets] > 0 } {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if { $net == "NULL" } { continue }
    if { [$net getNonDefaultRule] != "NULL" } {
      $net setNonDefaultRule NULL
      incr released
    }
    foreach iterm [$net getITerms] {
      set load [$iterm getInst]
      if { ![$iterm isInputSignal] || $load == $inst } { continue }
      if { [[$load getMaster] isSequential] } { continue }
      foreach out [$load getITerms] {
        if { [$out isOutputSignal] && [$out getNet] != "NULL" } {
          lappend nets [$out getNet]
        }
      }
    }
  }
}
puts "Default rule on $released clock nets behind clock gates"
