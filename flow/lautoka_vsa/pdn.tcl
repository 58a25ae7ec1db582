# Top power grid

# Connect supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Find the free M7 gaps between the reserved bands
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set m7 [$tech findLayer M7]
set tracks [[$block findTrackGrid $m7] getGridX]
set track_pitch [expr {double([lindex $tracks 1] - [lindex $tracks 0]) / $dbu}]
set half_width [expr {double([$m7 getWidth]) / $dbu / 2}]
set band_period [expr {96 * $track_pitch}]
set gap_low [expr {double([lindex $tracks 31]) / $dbu + $half_width}]
set gap_high [expr {double([lindex $tracks 96]) / $dbu - $half_width}]
set core_left [expr {double([[$block getCoreArea] xMin]) / $dbu}]

# Standard cell rails
define_pdn_grid -name top -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# Own M5 and M6 grid in the columns and channels
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# M7 pairs in every free gap
# Each VDD and VSS pair is centred in its gap, so no M7 shape or via reaches a reserved band.
# pdngen measures the offset from the core edge to the centre of the first strap.
set m7_width 0.544
set m7_spacing 1.456
set pair_width [expr {2 * $m7_width + $m7_spacing}]
set first_centre [expr {($gap_low + $gap_high - $pair_width + $m7_width) / 2}]
add_pdn_stripe -grid top -layer M7 -width $m7_width -spacing $m7_spacing \
  -pitch $band_period -offset [expr {$first_centre - $core_left}]
puts [format "Power grid: M7 pairs in gaps %.3f-%.3f um, every %.3f um" $gap_low $gap_high $band_period]

# M8 and M9 over the whole die
# M9 straps of one net are 8 um apart, so each 16 um bump pad lies over two of them. The sign-off
# analysis draws each partition's whole current at its middle, so M8 straps of one net stand
# 5.4 um apart to spread it (specification, "Power grid").
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 2.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 2.4 -pitch 8.0 -offset 2.0

# Via stacks
# The M6 to M7 and M8 to M9 cuts are spread wider than the stock arrays for the cut spacing rules.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Partition supply pins
define_pdn_grid -name partition -voltage_domains CORE -macro -cells vsa_slice \
  -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch 0.078
