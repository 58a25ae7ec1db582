# Top LEF abstract

foreach name {HANDOFF_ODB HANDOFF_LEF} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "handoff: FAIL, $name is not set"
    exit 1
  }
}
if {![file readable $::env(HANDOFF_ODB)]} {
  puts "handoff: FAIL, $::env(HANDOFF_ODB) does not exist"
  exit 1
}
read_db $::env(HANDOFF_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set die [$block getDieArea]
set design [$block getName]

# Write the stock abstract
set raw $::env(HANDOFF_LEF).raw
write_abstract_lef -bloat_occupied_layers $raw
puts "handoff: stock abstract in $raw"

proc micron {value} {
  return [format %.3f [expr {double($value) / $::dbu}]]
}

proc rect {x_min y_min x_max y_max} {
  return "        RECT  [micron $x_min] [micron $y_min] [micron $x_max] [micron $y_max] ;"
}

# Collect the supply straps on M8 and M9
# They become the supply pins, since the chip joins the block's grid there.
set supply_layers {M8 M9}
set supply_pins {}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    puts "handoff: FAIL, no supply net $net_name"
    exit 1
  }
  set use [expr {[$net getSigType] eq "GROUND" ? "GROUND" : "POWER"}]
  lappend supply_pins "  PIN $net_name" "    DIRECTION INOUT ;" "    USE $use ;" "    PORT"
  foreach layer $supply_layers {
    set shapes {}
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq $layer} {
          lappend shapes [rect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
    if {![llength $shapes]} {
      puts "handoff: FAIL, $net_name has no strap on $layer"
      exit 1
    }
    lappend supply_pins "      LAYER $layer ;" {*}[lsort -unique $shapes]
    puts "handoff: $net_name pin with [llength $shapes] straps on $layer"
  }
  lappend supply_pins "    END" "  END $net_name"
}

# Find the reserved M7 tracks: 32 of every 96 from the first track at the west edge
set m7 [$tech findLayer M7]
set tracks [[$block findTrackGrid $m7] getGridX]
set half_width [expr {[$m7 getWidth] / 2}]
set last [expr {[llength $tracks] - 1}]

# Cover the free M7 tracks, from one reserved band to the next
# Each strip ends at the edge of the last free track's wire, so a chip wire on the
# nearest reserved track keeps the minimum spacing to it.
set strips {}
set first_free -1
for {set index 0} {$index <= $last} {incr index} {
  set reserved [expr {$index % 96 < 32}]
  if {!$reserved && $first_free < 0} {
    set first_free $index
  }
  if {$first_free >= 0 && ($reserved || $index == $last)} {
    set last_free [expr {$reserved ? $index - 1 : $index}]
    set left [expr {$first_free == 0 ? [$die xMin] : [lindex $tracks $first_free] - $half_width}]
    set right [expr {$last_free == $last ? [$die xMax] : [lindex $tracks $last_free] + $half_width}]
    lappend strips [rect $left [$die yMin] $right [$die yMax]]
    set first_free -1
  }
}
puts "handoff: [llength $tracks] M7 tracks, [llength $strips] M7 obstruction strips between the reserved bands"

# Obstruct the routing layers below M7 over the whole outline
set obstructions {"  OBS"}
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] >= [$m7 getRoutingLevel]} {
    continue
  }
  lappend obstructions "    LAYER [$layer getName] ;" [rect [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
}
lappend obstructions "    LAYER M7 ;" {*}$strips "  END"

# Replace the supply pins and obstructions of the stock abstract
set channel [open $raw]
set lines [split [read $channel] "\n"]
close $channel
set kept {}
set skipping ""
foreach line $lines {
  if {$skipping ne ""} {
    if {[string trim $line] eq $skipping} {
      set skipping ""
    }
    continue
  }
  if {[regexp {^  PIN (VDD|VSS)$} $line -> net_name]} {
    set skipping "END $net_name"
    continue
  }
  if {$line eq "  OBS"} {
    set skipping "END"
    continue
  }
  if {$line eq "END $design"} {
    lappend kept {*}$supply_pins {*}$obstructions
  }
  lappend kept $line
}
set channel [open $::env(HANDOFF_LEF) w]
puts -nonewline $channel [join $kept "\n"]
close $channel
puts "handoff: abstract in $::env(HANDOFF_LEF)"
