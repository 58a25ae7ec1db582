# Reserved M7 track check

# Read the routed top
if {![info exists ::env(ODB)] || ![file exists $::env(ODB)]} {
  puts "check_m7_reserved: FAIL, no routed database (set ODB)"
  exit 1
}
puts "check_m7_reserved: reading $::env(ODB)"
read_db $::env(ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set m7 [$tech findLayer M7]

# Find the reserved bands: 32 of every 96 tracks from the first track at the west edge
set grid [$block findTrackGrid $m7]
if {$grid eq "NULL"} {
  puts "check_m7_reserved: FAIL, the database has no M7 tracks"
  exit 1
}
set tracks [$grid getGridX]
set half_width [expr {[$m7 getWidth] / 2}]
set bands {}
for {set first 0} {$first < [llength $tracks]} {incr first 96} {
  set last [expr {min($first + 31, [llength $tracks] - 1)}]
  lappend bands [list [expr {[lindex $tracks $first] - $half_width}] \
    [expr {[lindex $tracks $last] + $half_width}]]
}
puts "check_m7_reserved: [llength $tracks] M7 tracks, [llength $bands] reserved bands"

# Name the band a box on M7 overlaps, or nothing
proc band_of {x_min x_max} {
  foreach band $::bands {
    lassign $band low high
    if {$x_max > $low && $x_min < $high} {
      return [format "%.3f-%.3f um" [expr {double($low) / $::dbu}] [expr {double($high) / $::dbu}]]
    }
  }
  return ""
}

set faults 0
proc report_fault {what x_min y_min x_max y_max band} {
  incr ::faults
  if {$::faults <= 20} {
    puts [format "check_m7_reserved: %s at (%.3f %.3f) (%.3f %.3f) lies on band %s" $what \
      [expr {double($x_min) / $::dbu}] [expr {double($y_min) / $::dbu}] \
      [expr {double($x_max) / $::dbu}] [expr {double($y_max) / $::dbu}] $band]
  }
}

# Check whether a wire or via shape reaches M7
# Routed shapes name their generated vias by getVia, supply boxes by getBlockVia.
proc on_m7 {shape generated} {
  if {![$shape isVia]} {
    return [expr {[[$shape getTechLayer] getName] eq "M7"}]
  }
  set via [$shape getTechVia]
  if {$via eq "NULL"} {
    set via [$shape $generated]
  }
  return [expr {"M7" in [list [[$via getTopLayer] getName] [[$via getBottomLayer] getName]]}]
}

# Check every routed signal wire and via
set routed 0
set signal_shapes 0
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
    continue
  }
  incr routed
  set paths [odb::dbWirePathItr]
  $paths begin [$net getWire]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {![on_m7 $shape getVia]} {
        continue
      }
      incr signal_shapes
      set band [band_of [$shape xMin] [$shape xMax]]
      if {$band ne ""} {
        report_fault "net [$net getName]" [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] $band
      }
    }
  }
}
puts "check_m7_reserved: $routed routed signal nets, $signal_shapes of their shapes on M7"

# Check the supply grid
set supply_shapes 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![on_m7 $box getBlockVia]} {
        continue
      }
      incr supply_shapes
      set band [band_of [$box xMin] [$box xMax]]
      if {$band ne ""} {
        report_fault "supply [$net getName]" [$box xMin] [$box yMin] [$box xMax] [$box yMax] $band
      }
    }
  }
}
puts "check_m7_reserved: $supply_shapes supply shapes on M7"

# Check the ports
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box getTechLayer] eq $m7} {
        set band [band_of [$box xMin] [$box xMax]]
        if {$band ne ""} {
          report_fault "port [$bterm getName]" [$box xMin] [$box yMin] [$box xMax] [$box yMax] $band
        }
      }
    }
  }
}

# Check the M7 shapes of a placed block master by their span across the die
# Only the mirror about the vertical axis moves a shape in x; a turned block is not expected.
proc check_block_shape {inst what shape} {
  set box [$inst getBBox]
  switch [$inst getOrient] {
    R0 - MX { set low [expr {[$box xMin] + [$shape xMin]}]; set high [expr {[$box xMin] + [$shape xMax]}] }
    MY - R180 { set low [expr {[$box xMax] - [$shape xMax]}]; set high [expr {[$box xMax] - [$shape xMin]}] }
    default {
      puts "check_m7_reserved: FAIL, [$inst getName] is turned [$inst getOrient]"
      exit 1
    }
  }
  set band [band_of $low $high]
  if {$band ne ""} {
    report_fault "$what of [$inst getName]" $low [$box yMin] $high [$box yMax] $band
  }
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  foreach obs [$master getObstructions] {
    if {[$obs getTechLayer] eq $m7} {
      check_block_shape $inst obstruction $obs
    }
  }
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach geometry [$mpin getGeometry] {
        if {[$geometry getTechLayer] eq $m7} {
          check_block_shape $inst "pin [$mterm getName]" $geometry
        }
      }
    }
  }
}

# Report
if {$routed == 0} {
  puts "check_m7_reserved: FAIL, no routed signal net in the database"
  exit 1
}
if {$faults} {
  puts "check_m7_reserved: FAIL, $faults shapes on reserved M7 tracks"
  exit 1
}
puts "check_m7_reserved: PASS"
