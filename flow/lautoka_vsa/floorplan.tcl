# Top floorplan

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]

# Find the partitions
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {u_slice(\d)$} [$inst getName] -> index]} {
    dict set partitions $index $inst
  }
}
if {[dict size $partitions] != 8} {
  error "expected eight vsa_slice partitions, found [dict size $partitions]"
}
set master [[dict get $partitions 0] getMaster]
set slice_width [expr {double([$master getWidth]) / $dbu}]
set slice_height [expr {double([$master getHeight]) / $dbu}]
puts "Floorplan: die $die_width x $die_height um, partition $slice_width x $slice_height um"

# Place the partitions
# Row 0 is mirrored so that both rows turn their south-side pins to the central channel.
# The west column is the narrower one, since the egress FIFO and the parameter-set store in
# the east column hold about twice the cell area of the west column's units.
set west_column 15.0
set channel 11.88
set south_edge [expr {($die_height - 2 * $slice_height - $channel) / 2}]
foreach {index inst} $partitions {
  set column [expr {$index % 4}]
  set row [expr {$index / 4}]
  set x [expr {$west_column + $column * ($slice_width + $channel)}]
  set y [expr {$south_edge + $row * ($slice_height + $channel)}]
  set orientation [expr {$row == 0 ? "MX" : "R0"}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "Floorplan: %s %s at (%.3f, %.3f)" [$inst getName] $orientation \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}

# Name the ports that match some patterns, buses in bit order
proc ports {patterns} {
  return [lsort -dictionary [lmap port [get_ports $patterns] { get_full_name $port }]]
}

# Place a group of ports along one edge
proc place_edge {names edge layer start pitch} {
  set die [[ord::get_db_block] getDieArea]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set position $start
  foreach name $names {
    switch $edge {
      west  { set location [list 0.0 $position] }
      east  { set location [list [expr {double([$die xMax]) / $dbu}] $position] }
      south { set location [list $position 0.0] }
      north { set location [list $position [expr {double([$die yMax]) / $dbu}]] }
    }
    set size [expr {$edge in {west east} ? {0.3 0.024} : {0.024 0.3}}]
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size \
      -force_to_die_boundary
    set position [expr {$position + $pitch}]
  }
}

# Ingress on the west edge, centred on the die
set ingress [concat [ports {in_data[*]}] [ports {in_valid in_ready in_sof in_eof}]]
set pitch 1.2
set start [expr {($die_height - $pitch * [llength $ingress]) / 2}]
place_edge $ingress west M4 $start $pitch

# Egress, sink clock and reset on the east edge
set egress [concat [ports {eg_data[*]}] [ports {eg_kind[*] eg_valid}] [ports {clk_sink rst_sink_n}] \
  [ports eg_credit]]
set pitch 2.0
set start [expr {($die_height - $pitch * [llength $egress]) / 2}]
place_edge $egress east M4 $start $pitch

# Ring, ring clock and reset on the north edge above the west column
set ring [concat [ports {clk_ring rst_ring_n}] [ports {ring_in_*}] [ports {ring_out_*}]]
place_edge $ring north M5 2.0 0.576

# Main clock in the middle of the south edge, in the central vertical channel
set centre_channel [expr {$west_column + 2 * $slice_width + 1.5 * $channel}]
place_edge [ports clk_main] south M5 $centre_channel 0

# Main reset and test ports on the south edge
# The chains enter the partitions at the west end of each row and leave at the east end; the
# top's own chains 8 and 11 run in the west column, 9 and 10 in the east column.
set test_west [concat [ports {rst_main_n scan_en test_mode}] \
  [ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}] \
  [ports {scan_in[8] scan_out[8] scan_in[11] scan_out[11]}]]
place_edge $test_west south M5 2.0 0.576
set test_east [concat \
  [ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}] \
  [ports {scan_in[9] scan_out[9] scan_in[10] scan_out[10]}]]
place_edge $test_east south M5 [expr {$die_width - 2.0 - 0.576 * [llength $test_east]}] 0.576

# Check that every port is placed
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "port [$bterm getName] has no place on an edge"
  }
}

# Block the chip's M7 bands: 32 of every 96 tracks, from the first track at the west edge
set m7 [$tech findLayer M7]
set grid [$block findTrackGrid $m7]
set first_track [lindex [$grid getGridX] 0]
set track_pitch [expr {[lindex [$grid getGridX] 1] - $first_track}]
set half_width [expr {[$m7 getWidth] / 2}]
set bands 0
for {set left $first_track} {$left < [$die xMax]} {incr left [expr {96 * $track_pitch}]} {
  set right [expr {min($left + 31 * $track_pitch, [$die xMax])}]
  odb::dbObstruction_create $block $m7 [expr {$left - $half_width}] [$die yMin] \
    [expr {min($right + $half_width, [$die xMax])}] [$die yMax]
  incr bands
}
puts "Floorplan: $bands reserved M7 bands blocked"
