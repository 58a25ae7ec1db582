# Hand-off abstract against the routed top

proc say {message} {
  puts "check_handoff: lef: $message"
  flush stdout
}
set faults 0
proc fault {message} {
  incr ::faults
  if {$::faults <= 20} {
    say "FAIL, $message"
  }
}
foreach name {ODB LEF} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    say "FAIL, no readable $name"
    exit 1
  }
}

# Read the routed top, then the abstract beside it
say "reading $::env(ODB)"
read_db $::env(ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set die [$block getDieArea]
set design [$block getName]
say "reading $::env(LEF)"
read_lef $::env(LEF)
set master ""
foreach library [[ord::get_db] getLibs] {
  set found [$library findMaster $design]
  if {$found ne "NULL" && [$found isBlock]} {
    set master $found
  }
}
if {$master eq ""} {
  say "FAIL, the abstract has no block $design"
  exit 1
}

proc micron {value} {
  return [format %.3f [expr {double($value) / $::dbu}]]
}
proc box_text {box} {
  return "([micron [$box xMin]] [micron [$box yMin]]) ([micron [$box xMax]] [micron [$box yMax]])"
}

# Compare the outline
say "outline [micron [$master getWidth]] x [micron [$master getHeight]] um, routed die [micron [$die dx]] x [micron [$die dy]] um"
if {[$die xMin] != 0 || [$die yMin] != 0} {
  fault "the routed die does not start at the origin"
}
if {[$master getWidth] != [$die dx] || [$master getHeight] != [$die dy]} {
  fault "the abstract's outline differs from the routed die"
}

# Compare the signal pins, shape by shape
set signal_pins 0
set bterm_names {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  lappend bterm_names $name
  set mterm [$master findMTerm $name]
  if {$mterm eq "NULL"} {
    fault "port $name has no pin in the abstract"
    continue
  }
  set routed {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend routed "[[$box getTechLayer] getName] [box_text $box]"
    }
  }
  set abstract {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend abstract "[[$box getTechLayer] getName] [box_text $box]"
    }
  }
  if {[lsort $routed] ne [lsort $abstract]} {
    fault "pin $name is [lsort $abstract] in the abstract and [lsort $routed] in the routed top"
  }
  if {[$mterm getIoType] ne [$bterm getIoType]} {
    fault "pin $name is [$mterm getIoType] in the abstract and [$bterm getIoType] in the routed top"
  }
  incr signal_pins
}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] ni {POWER GROUND} && [$mterm getName] ni $bterm_names} {
    fault "pin [$mterm getName] of the abstract is no port of the routed top"
  }
}
say "$signal_pins signal pins compared"

# Tally the signal pins by edge and layer
set tally {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  set box [$mterm getBBox]
  if {[$box xMin] == 0} {
    set edge west
  } elseif {[$box xMax] == [$master getWidth]} {
    set edge east
  } elseif {[$box yMin] == 0} {
    set edge south
  } elseif {[$box yMax] == [$master getHeight]} {
    set edge north
  } else {
    set edge inside
    fault "pin [$mterm getName] does not reach an edge"
  }
  set layer [[[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getTechLayer] getName]
  dict incr tally "$edge $layer"
}
foreach key [lsort [dict keys $tally]] {
  say "pins on the $key edge: [dict get $tally $key]" 
}

# Compare the supply pins with the straps on M8 and M9
foreach net_name {VDD VSS} {
  set mterm [$master findMTerm $net_name]
  set net [$block findNet $net_name]
  if {$mterm eq "NULL" || $net eq "NULL"} {
    fault "$net_name is missing from the abstract or the routed top"
    continue
  }
  set routed {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] in {M8 M9}} {
        lappend routed "[[$box getTechLayer] getName] [box_text $box]"
      }
    }
  }
  set abstract {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend abstract "[[$box getTechLayer] getName] [box_text $box]"
    }
  }
  set routed [lsort -unique $routed]
  set abstract [lsort -unique $abstract]
  set layers [lsort -unique [lmap shape $abstract {lindex $shape 0}]]
  say "$net_name: [llength $abstract] pin shapes on $layers, [llength $routed] straps on M8 and M9 in the routed top"
  if {$layers ne {M8 M9}} {
    fault "$net_name pins lie on $layers, not on M8 and M9"
  }
  if {$routed ne $abstract} {
    fault "$net_name pin shapes differ from the routed straps"
  }
}

# Find the reserved M7 tracks: 32 of every 96 from the first track at the west edge
# A chip wire on a reserved track keeps the layer's minimum spacing from every shape of the abstract.
set m7 [$tech findLayer M7]
set grid [$block findTrackGrid $m7]
if {$grid eq "NULL"} {
  say "FAIL, the routed top has no M7 tracks"
  exit 1
}
set tracks [$grid getGridX]
set half_width [expr {[$m7 getWidth] / 2}]
set keep_out [expr {$half_width + [$m7 getSpacing]}]
set reserved {}
set free {}
set index 0
foreach x $tracks {
  if {$index % 96 < 32} {
    lappend reserved $x
  } else {
    lappend free $x
  }
  incr index
}
say "[llength $tracks] M7 tracks, [llength $reserved] reserved, keep-out [micron $keep_out] um either side of a reserved track's centre"

# Name the first reserved track that a box on M7 comes too near, or nothing
proc reserved_hit {box} {
  foreach x $::reserved {
    if {[$box xMax] > $x - $::keep_out && [$box xMin] < $x + $::keep_out} {
      return [micron $x]
    }
  }
  return ""
}

# Check the obstructions
set layers {}
set m7_boxes {}
foreach obstruction [$master getObstructions] {
  set layer [$obstruction getTechLayer]
  dict lappend layers [$layer getName] $obstruction
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > [$m7 getRoutingLevel]} {
    fault "obstruction on [$layer getName] at [box_text $obstruction], above M7"
  }
  if {$layer eq $m7} {
    lappend m7_boxes $obstruction
    set hit [reserved_hit $obstruction]
    if {$hit ne ""} {
      fault "M7 obstruction at [box_text $obstruction] lies on the reserved track at x = $hit um"
    }
  }
}
say "obstructions on [lsort [dict keys $layers]]"
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] >= [$m7 getRoutingLevel]} {
    continue
  }
  set whole 0
  foreach box [expr {[dict exists $layers [$layer getName]] ? [dict get $layers [$layer getName]] : {}}] {
    if {[$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] >= [$master getWidth] && [$box yMax] >= [$master getHeight]} {
      set whole 1
    }
  }
  if {!$whole} {
    fault "[$layer getName] has no obstruction over the whole outline"
  }
}

# Check that the block's own M7 tracks are covered over the full height
set open_tracks 0
foreach x $free {
  set covered 0
  foreach box $m7_boxes {
    if {[$box xMin] <= $x - $half_width && [$box xMax] >= $x + $half_width && [$box yMin] <= 0 && [$box yMax] >= [$master getHeight]} {
      set covered 1
      break
    }
  }
  if {!$covered} {
    incr open_tracks
  }
}
say "[llength $m7_boxes] M7 obstructions, [expr {[llength $free] - $open_tracks}] of [llength $free] free tracks covered"
if {$open_tracks} {
  fault "$open_tracks of the block's own M7 tracks have no obstruction"
}

# Check the pins on M7
foreach mterm [$master getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[$box getTechLayer] eq $m7} {
        set hit [reserved_hit $box]
        if {$hit ne ""} {
          fault "pin [$mterm getName] at [box_text $box] lies on the reserved track at x = $hit um"
        }
      }
    }
  }
}

if {$faults} {
  say "FAIL, $faults faults"
  exit 1
}
say "PASS"
