# ============================================================================
# part_pins.tcl : partition pins on the spine edge
# ============================================================================
# Pins run along the east edge from the die centre line (south, for R0)
# in interface order, on M4 and M6 between the M6 supply straps. Placed
# after the grid so that the straps can be seen.

source $::env(PRX_SCRIPTS)/pin_util.tcl

set groups {
  {in_*}
  {out_*}
  {coef_*}
  {clk rst_n}
  {slv_*}
  {wb_*}
  {bist_* mbist_mode test_mode}
  {scan_en scan_in* scan_out*}
}

set names {}
foreach patterns $groups {
  lappend names {*}[pin_group $patterns]
}
set stray {}
foreach name [pin_group *] {
  if { [lsearch -exact $names $name] < 0 } {
    lappend stray $name
  }
}
if { [llength $stray] > 0 } {
  utl::error FLW 931 "Pins outside the interface groups: $stray"
}

set die [[ord::get_db_block] getDieArea]
set height [ord::dbu_to_microns [$die dy]]
place_pin_row $names east 1.0 [expr { $height - 1.0 }] {M4 M6}
puts "Placed [llength $names] pins on the east edge"
