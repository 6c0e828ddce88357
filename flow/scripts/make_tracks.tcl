# ============================================================================
# make_tracks.tcl : kit tracks, M6 moved for mirrored partitions
# ============================================================================
# A partition placed both upright and mirrored about x keeps its M4 and M6
# pins on the top's tracks only if the two layers' track offsets are equal
# modulo 8 nm. M6 moves from 16 to 20 nm at both levels; no cell has a pin
# there.

source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

set m6 [[[ord::get_db] getTech] findLayer M6]
odb::dbTrackGrid_destroy [[ord::get_db_block] findTrackGrid $m6]
make_tracks M6 -x_offset 0.012 -x_pitch 0.048 -y_offset 0.020 -y_pitch 0.064
