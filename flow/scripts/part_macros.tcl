# ============================================================================
# part_macros.tcl : SRAM placement of the partition
# ============================================================================
# The outline is drawn for u_part0 (R0): pins on the east edge, the die
# centre line to the south. The fakeram pins sit on the west edge of each
# macro, so every macro is mirrored (MY) to face east. The grid banks line
# the north edge beside the interpolator, the covariance and weight memories
# the south edge, the weight memory nearest the in_ and out_ pins. Each
# macro's pin edge faces a logic gap at least 14 um wide that opens into the
# central band, and macros touch the core edge wherever a row would be short.

source $::env(PRX_SCRIPTS)/macro_util.tcl

set core [[ord::get_db_block] getCoreArea]
set core_x [ord::dbu_to_microns [$core xMin]]
set core_y [ord::dbu_to_microns [$core yMin]]
set core_width [ord::dbu_to_microns [$core dx]]
set core_height [ord::dbu_to_microns [$core dy]]

set grid_banks [macros_of fakeram_256x128]
set wide [macros_of fakeram7_64x256]
set weight [lsearch -all -inline -glob $wide $::env(PART_WEIGHT_RAM)]
if { [llength $grid_banks] != 3 || [llength $wide] != 3 || [llength $weight] != 1 } {
  utl::error FLW 921 "Expected 3 grid banks, 2 covariance and 1 weight memory;\
    found [llength $grid_banks], [llength $wide], [llength $weight]."
}
set covariance [lsearch -all -inline -not -exact $wide [lindex $weight 0]]

# South row: covariance 0, covariance 1, weights, with equal gaps east of each
set south [concat $covariance $weight]
set south_width [macro_width [lindex $south 0]]
set south_gap [expr { ($core_width - 3 * $south_width) / 3.0 }]
set x $core_x
foreach name $south {
  place_macro -macro_name $name -location [list $x $core_y] -orientation MY
  set x [expr { $x + $south_width + $south_gap }]
}

# North row: grid banks from the west edge, the same gap as the south row
set bank_height [macro_height [lindex $grid_banks 0]]
set bank_width [macro_width [lindex $grid_banks 0]]
# place_macro rounds up onto the M4 track grid; one pitch down keeps the
# banks inside the core
set y [expr { $core_y + $core_height - $bank_height - 0.048 }]
set x $core_x
foreach name $grid_banks {
  place_macro -macro_name $name -location [list $x $y] -orientation MY
  set x [expr { $x + $bank_width + $south_gap }]
}

# Half-density keep-out in front of every pin edge
foreach name [concat $south $grid_banks] {
  pin_edge_keepout [[ord::get_db_block] findInst $name] 4.32 50
}

report_macros
