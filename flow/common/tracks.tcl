# Routing tracks

# Start from the platform's tracks
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# Move the M4 tracks into step with M6
# A partition mirrored about the x axis keeps both its M4 and its M6 pins on the top's tracks only
# when the two layers' track offsets agree modulo 16 nm, in the partition and in the top alike. The
# platform's M4 offset of 12 nm therefore becomes 16 nm, the offset of M6.
set m4 [[ord::get_db_tech] findLayer M4]
odb::dbTrackGrid_destroy [[ord::get_db_block] findTrackGrid $m4]
make_tracks M4 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.016 -y_pitch 0.048
