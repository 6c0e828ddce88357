# ============================================================================
# top_outline.tcl : top outline around four partitions and the spine
# ============================================================================

set partition [[ord::get_db] findMaster prx_part]
set part_width [ord::dbu_to_microns [$partition getWidth]]
set part_height [ord::dbu_to_microns [$partition getHeight]]
set spine_gap [expr { $::env(TOP_SPINE) + 2 * $::env(TOP_SPINE_CHANNEL) }]
set margin 0.54

set core_width [expr { 2 * $part_width + $spine_gap }]
set core_height [expr { 2 * $part_height + $::env(TOP_CHANNEL) }]
set die_width [expr { $core_width + 2 * $margin }]
set die_height [expr { $core_height + 2 * $margin }]

puts "Top outline"
puts [format "  partition                     %8.2f x %8.2f um" $part_width $part_height]
puts [format "  spine, with its channels      %8.2f um (%.2f + 2 x %.2f)" \
  $spine_gap $::env(TOP_SPINE) $::env(TOP_SPINE_CHANNEL)]
puts [format "  west and east channels        %8.2f um" $::env(TOP_CHANNEL)]
puts [format "  core                          %8.2f x %8.2f um" $core_width $core_height]
puts [format "  die, with %.2f um margins     %8.2f x %8.2f um" $margin $die_width $die_height]

set ::env(DIE_AREA) "0 0 $die_width $die_height"
set ::env(CORE_AREA) "$margin $margin [expr { $margin + $core_width }] [expr { $margin + $core_height }]"
