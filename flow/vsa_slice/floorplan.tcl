# Slice floorplan

# Database handles for the procedures below
global block tech dbu core die
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

# Find the buffer macros
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {[llength $macros] != 4} {
  utl::error FLW 901 "The slice floorplan expects 4 buffer macros, found [llength $macros]."
}
set master [[lindex $macros 0] getMaster]
set macro_width [um [$master getWidth]]
set macro_height [um [$master getHeight]]

# Size the two pin-access channels
set core_width [expr {[um [$core dx]] - 4 * $macro_width}]
set channel [expr {floor($core_width / 2.0 * 1000) / 1000}]
set macro_y [expr {[um [$core yMax]] - $macro_height - 0.024}]
puts "Floorplan: macros [format %.2f $macro_width] x [format %.2f $macro_height] um,\
  channels [format %.3f $channel] um, macro row at y [format %.3f $macro_y]"

# Place the macros in one row along the north edge
# place_macro puts the M4 pins on track, which can move a macro up by half a
# track, so it is aimed that far below the core's edge.
# Half h of the word sits in pair h, so each bank mux and write-data register
# has both of its macros across one channel.  Row 0 is mirrored (MY) so that
# its pins face the channel from the west, row 1 (R0) faces it from the east.
foreach inst $macros {
  if {![regexp {r([01])_h([01])} [$inst getName] -> row half]} {
    utl::error FLW 902 "Cannot tell the row and half of macro [$inst getName]."
  }
  set pair_x [expr {[um [$core xMin]] + $half * (2 * $macro_width + $channel)}]
  if {$row == 0} {
    set x $pair_x
    set orientation MY
  } else {
    set x [expr {$pair_x + $macro_width + $channel}]
    set orientation R0
  }
  place_macro -macro_name [$inst getName] -location [list $x $macro_y] -orientation $orientation
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts "Floorplan: [$inst getName] $orientation at ([um [$box xMin]], [um [$box yMin]])"
}

# Keep logic off the macro edges
# The pin side gets a wider halo than the rest, since every macro input
# needs room for hold buffers next to it and the router needs access to
# the M4 pins.
set pin_halo 1.0
set halo 2.0
foreach inst $macros {
  set box [$inst getBBox]
  set pins_east [expr {[$inst getOrient] eq "MY"}]
  set x_min [expr {[$box xMin] - ($pins_east ? 0 : round($pin_halo * $dbu))}]
  set x_max [expr {[$box xMax] + ($pins_east ? round($pin_halo * $dbu) : 0)}]
  set y_min [expr {[$box yMin] - round($halo * $dbu)}]
  odb::dbBlockage_create $block \
    [expr {max($x_min, [$core xMin])}] $y_min \
    [expr {min($x_max, [$core xMax])}] [$box yMax]
}

# List port names in bit order
proc port_names {pattern} {
  set names {}
  foreach port [get_ports $pattern] {
    lappend names [get_name $port]
  }
  return [lsort -dictionary $names]
}

# Place one band of chain pins on each side
# Bit k of a chain input and bit k of the matching output share a y position
# on opposite edges, so the hop to the next partition runs straight across
# the channel.  Pins alternate between M4 and M6 to spread the edge's wiring
# over two layers, and M6 pins stay off the power straps.
proc place_band {west east y_low y_high} {
  global block dbu die
  set west_pins [port_names $west]
  set east_pins [port_names $east]
  set count [llength $west_pins]
  if {$count != [llength $east_pins]} {
    utl::error FLW 903 "$west and $east differ in width."
  }
  set slots [pin_slots $y_low $y_high $count]
  set x_west [expr {[um [$die xMin]] + 0.120}]
  set x_east [expr {[um [$die xMax]] - 0.120}]
  foreach west_pin $west_pins east_pin $east_pins slot $slots {
    lassign $slot layer y
    set width [um [[$::tech findLayer $layer] getWidth]]
    set size [list 0.240 $width]
    place_pin -pin_name $west_pin -layer $layer -location [list $x_west $y] \
      -pin_size $size -force_to_die_boundary
    place_pin -pin_name $east_pin -layer $layer -location [list $x_east $y] \
      -pin_size $size -force_to_die_boundary
  }
  puts [format "Floorplan: %s west and %s east, %d pins from y %.2f to %.2f" $west $east $count $y_low $y_high]
}

# Pick pin tracks on M4 and M6 spread over a band
proc pin_slots {y_low y_high count} {
  set m4 [free_tracks M4 $y_low $y_high]
  set m6 [free_tracks M6 $y_low $y_high]
  set m4_count [expr {($count + 1) / 2}]
  set m6_count [expr {$count / 2}]
  if {[llength $m4] < $m4_count || [llength $m6] < $m6_count} {
    utl::error FLW 904 "$count pins do not fit between y $y_low and $y_high."
  }
  set slots {}
  for {set k 0} {$k < $count} {incr k} {
    set index [expr {$k / 2}]
    if {$k % 2 == 0} {
      set track [expr {int(($index + 0.25) * [llength $m4] / $m4_count)}]
      lappend slots [list M4 [lindex $m4 $track]]
    } else {
      set track [expr {int(($index + 0.75) * [llength $m6] / max($m6_count, 1))}]
      lappend slots [list M6 [lindex $m6 $track]]
    }
  }
  return $slots
}

# List the tracks of a layer in a range, clear of its power straps
# The tracks come from the floorplan's own grid, whose M4 offset differs from
# the platform's so that the pins stay on the top's tracks at R0 and MX.
# The straps of the power grid (pdn.tcl) repeat every 5.4 um from the core
# edge: M5 pairs take 0.300 to 0.612 um of each period and M6 pairs 0.513
# to 1.185 um.  The grid is built after the pins, so it cannot be queried.
proc free_tracks {layer low high} {
  set straps {M5 {0.300 0.612} M6 {0.513 1.185}}
  set origin [expr {$layer eq "M5" ? [um [$::core xMin]] : [um [$::core yMin]]}]
  set routing_layer [$::tech findLayer $layer]
  set grid [$::block findTrackGrid $routing_layer]
  if {[$routing_layer getDirection] eq "HORIZONTAL"} {
    set coordinates [$grid getGridY]
  } else {
    set coordinates [$grid getGridX]
  }
  set tracks {}
  foreach coordinate $coordinates {
    set position [um $coordinate]
    if {$position < $low || $position > $high} {
      continue
    }
    if {[dict exists $straps $layer]} {
      lassign [dict get $straps $layer] first last
      set phase [expr {fmod($position - $origin, 5.4)}]
      if {$phase > $first - 0.080 && $phase < $last + 0.080} {
        continue
      }
    }
    lappend tracks $position
  }
  return $tracks
}

set band_top [expr {$macro_y - $halo - 1.0}]
set band_bottom [expr {[um [$core yMin]] + 2.0}]
set gap 2.0
set total [expr {$band_top - $band_bottom - 3 * $gap}]
set widths [dict create \
  rd [llength [get_ports rd_i*]] \
  ing [llength [get_ports ing_i*]] \
  ev [llength [get_ports ev_i*]] \
  rq [llength [get_ports rq_i*]]]
set pins [tcl::mathop::+ {*}[dict values $widths]]

# Stack the chains from the macros down
# The read chain lies next to the macros that feed it, the ingress chain in
# the middle and the narrow event and request chains at the south end.
set y $band_top
foreach {chain west east} {rd rd_i rd_o ing ing_i ing_o ev ev_o ev_i rq rq_o rq_i} {
  set height [expr {$total * [dict get $widths $chain] / $pins}]
  place_band ${west}* ${east}* [expr {$y - $height}] $y
  set y [expr {$y - $height - $gap}]
}

# Place the south pins
# The clock enters at the middle of the south edge, where the top's clock
# branch meets the partition; each scan chain's pins sit under its quarter.
proc place_south {port x} {
  global die
  set layer M5
  set nearest ""
  foreach track [free_tracks M5 [expr {$x - 1.0}] [expr {$x + 1.0}]] {
    if {$nearest eq "" || abs($track - $x) < abs($nearest - $x)} {
      set nearest $track
    }
  }
  set width [um [[$::tech findLayer $layer] getWidth]]
  place_pin -pin_name $port -layer $layer -location [list $nearest [expr {[um [$die yMin]] + 0.120}]] \
    -pin_size [list $width 0.240] -force_to_die_boundary
}

set middle [expr {[um [$die xMin]] + [um [$die dx]] / 2.0}]
place_south clk_main $middle
set x [expr {$middle - 2.0}]
foreach port [port_names {rst_main_n slice_id* scan_en test_mode}] {
  place_south $port $x
  set x [expr {$x - 0.768}]
}

set quarter [expr {[um [$die dx]] / 4.0}]
foreach port [port_names {scan_in* scan_out*}] {
  regexp {scan_(in|out)\[([0-9])\]} $port -> direction chain
  set x [expr {($chain + ($direction eq "in" ? 0.35 : 0.65)) * $quarter}]
  place_south $port $x
}

puts "Floorplan: [llength [get_ports *]] pins placed"
