# ============================================================================
# top_macros.tcl : partitions around the spine, SRAMs at its north end
# ============================================================================
# Every partition's pin edge faces the spine and its in_, out_ and coef_
# pins lie next to the die's centre line. place_macro keeps the mirrored
# copies on the routing tracks.

source $::env(PRX_SCRIPTS)/macro_util.tcl

set block [ord::get_db_block]
set core [$block getCoreArea]
set x0 [ord::dbu_to_microns [$core xMin]]
set y0 [ord::dbu_to_microns [$core yMin]]
set x1 [ord::dbu_to_microns [$core xMax]]
set y1 [ord::dbu_to_microns [$core yMax]]

set partition [[ord::get_db] findMaster prx_part]
set part_width [ord::dbu_to_microns [$partition getWidth]]
set part_height [ord::dbu_to_microns [$partition getHeight]]
set east_x [expr { $x1 - $part_width }]
# place_macro rounds up onto a track grid common to M4 and M6 (0.192 um)
set north_y [expr { $y1 - $part_height - 0.192 }]

place_macro -macro_name u_part0 -location [list $x0 $north_y] -orientation R0
place_macro -macro_name u_part1 -location [list $x0 $y0] -orientation MX
place_macro -macro_name u_part2 -location [list $east_x $north_y] -orientation MY
place_macro -macro_name u_part3 -location [list $east_x $y0] -orientation R180

# SRAMs in one column down the middle of the spine, below the band that
# holds the first through-bus stage. Alternate ones are mirrored, so that
# the pin edges share the load of the two channels beside the column and no
# partition pin edge is covered.
set spine_west [expr { $x0 + $part_width }]
set spine_east $east_x
set spine_middle [expr { ($spine_west + $spine_east) / 2.0 }]
set y [expr { $y1 - $::env(TOP_THRU_REACH) - 2.16 }]
set srams [concat [macros_of fakeram_256x64] [macros_of fakeram7_128x64]]
set orient R0
foreach name $srams {
  set y [expr { $y - [macro_height $name] }]
  set x [expr { $spine_middle - [macro_width $name] / 2.0 }]
  place_macro -macro_name $name -location [list $x $y] -orientation $orient
  set y [expr { $y - 4.32 }]
  set orient [expr { $orient == "R0" ? "MY" : "R0" }]
}

foreach name $srams {
  pin_edge_keepout [$block findInst $name] 4.32 50
}

# East channel kept for wires. In R17 the egress entries, their hold
# buffers and clock cells spread into it from the spine and global routing
# diverged at its spine end. Its rows are cut, so that only the strip at
# the die edge takes logic, for the egress edge registers and their gate.
# Short row pieces at a fixed pitch take the repeaters of the nets that
# cross it, since the detailed placer moves a cell at most about 27 um.
# Blockages would not serve: the taps under them fail the row check.
proc cut_rows_between { block y_from y_to x_from x_to } {
  foreach row [$block getRows] {
    set box [$row getBBox]
    if { [$box yMin] < $y_from || [$box yMax] > $y_to } { continue }
    if { [$box xMax] <= $x_from || [$box xMin] >= $x_to } { continue }
    set site [$row getSite]
    set site_width [$site getWidth]
    set origin [$row getOrigin]
    set name [$row getName]
    set orient [$row getOrient]
    set first [expr { ($x_from - [lindex $origin 0]) / $site_width }]
    set last [expr { ($x_to - [lindex $origin 0] + $site_width - 1) / $site_width }]
    set sites [$row getSiteCount]
    odb::dbRow_destroy $row
    if { $first > 0 } {
      odb::dbRow_create $block ${name}_w $site [lindex $origin 0] [lindex $origin 1] \
        $orient HORIZONTAL $first $site_width
    }
    if { $last < $sites } {
      odb::dbRow_create $block ${name}_e $site \
        [expr { [lindex $origin 0] + $last * $site_width }] [lindex $origin 1] \
        $orient HORIZONTAL [expr { $sites - $last }] $site_width
    }
  }
}

set channel_south [[[$block findInst u_part3] getBBox] yMax]
set channel_north [[[$block findInst u_part2] getBBox] yMin]
set channel_west [[[$block findInst u_part2] getBBox] xMin]
set channel_east [ord::microns_to_dbu [expr { $x1 - $::env(TOP_EDGE_STRIP) }]]
set gap [ord::microns_to_dbu $::env(TOP_CHANNEL_GAP)]
set segments [expr { int(ceil(double($channel_east - $channel_west) \
  / [ord::microns_to_dbu $::env(TOP_CHANNEL_GAP_PITCH)])) }]
set pitch [expr { ($channel_east - $channel_west + $gap) / $segments }]
for { set i 0 } { $i < $segments } { incr i } {
  set west [expr { $channel_west + $i * $pitch }]
  set east [expr { $west + $pitch - $gap }]
  cut_rows_between $block $channel_south $channel_north $west $east
}
puts [format "East channel: rows cut in %d spans from %.2f to %.2f um, %.2f um between spans" \
  $segments [ord::dbu_to_microns $channel_west] [ord::dbu_to_microns $channel_east] \
  [ord::dbu_to_microns $gap]]

report_macros
