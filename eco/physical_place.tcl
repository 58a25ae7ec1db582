# Placement of the patch cells

source [file dirname [info script]]/physical_common.tcl
read_eco_database $::env(ECO_STEP_ODB)
remove_fillers

# Find the new cells
set new_cells {}
set unnamed {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
    lappend new_cells $inst
    if {![string match eco_* [$inst getName]]} {
      lappend unnamed [$inst getName]
    }
  }
}
puts "ECO: [llength $new_cells] unplaced cells, [llength $unnamed] without the eco_ prefix [lrange $unnamed 0 9]"
if {![llength $new_cells]} {
  error "ECO: the patched database has no unplaced cell"
}

# Refuse a new net named as an instance
# Extraction writes one name map for nets and instances, and the timer then
# reads the coupling capacitance of such a net as a pin that does not exist
# and leaves the net without parasitics.  A stand-in patch that named each
# tie cell and its net alike failed sign-off's parasitics check so.
set clashes {}
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$block findInst [$net getName]] ne "NULL"} {
      lappend clashes [$net getName]
    }
  }
}
set clashes [lsort -unique $clashes]
if {[llength $clashes]} {
  error "ECO: [llength $clashes] nets of the new cells are named as instances: [lrange $clashes 0 9]"
}

# Park the new cells
# The global router refuses a design with unplaced cells, so they wait at
# the core's corner until its incremental mode has started.  Their move
# from there marks their nets for routing.
set core [$block getCoreArea]
foreach inst $new_cells {
  $inst setLocation [$core xMin] [$core yMin]
  $inst setPlacementStatus PLACED
}
global_route -start_incremental

# Move each new cell to the centroid of its placed pins
# Pins of nets with more than 32 pins count only for a cell that has no
# other placed neighbour, so that a reset or enable net does not pull the
# cell to the middle of the die.  A cell whose neighbours are all new waits
# for them.
proc pin_point {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

proc neighbour_points {inst waiting} {
  set near {}
  set far {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    set points {}
    foreach other [$net getITerms] {
      if {[$other getInst] ne $inst && ![dict exists $waiting [$other getInst]]} {
        lappend points [pin_point $other]
      }
    }
    foreach bterm [$net getBTerms] {
      lassign [$bterm getFirstPinLocation] found x y
      if {$found} {
        lappend points [list $x $y]
      }
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 32} {
      lappend far {*}$points
    } else {
      lappend near {*}$points
    }
  }
  return [expr {[llength $near] ? $near : $far}]
}

set waiting [dict create]
foreach inst $new_cells {
  dict set waiting $inst 1
}
set targets [dict create]
while {[dict size $waiting]} {
  set placed_now {}
  dict for {inst flag} $waiting {
    set points [neighbour_points $inst $waiting]
    if {![llength $points]} {
      continue
    }
    set sum_x 0.0
    set sum_y 0.0
    foreach point $points {
      lassign $point x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set master [$inst getMaster]
    set x [expr {round($sum_x / [llength $points] - [$master getWidth] / 2.0)}]
    set y [expr {round($sum_y / [llength $points] - [$master getHeight] / 2.0)}]
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
    $inst setLocation $x $y
    dict set targets $inst [list $x $y]
    lappend placed_now $inst
  }
  if {![llength $placed_now]} {
    error "ECO: [dict size $waiting] new cells connect to no placed pin"
  }
  foreach inst $placed_now {
    dict unset waiting $inst
  }
}
eco_step "[llength $new_cells] new cells at the centroids of their pins"

# Legalize the new cells only
# With the fill cells gone, the new cells take the free sites nearest to
# the logic that they join.
legalize_cells $new_cells
set largest 0.0
set total 0.0
dict for {inst target} $targets {
  lassign $target x y
  lassign [$inst getLocation] new_x new_y
  set move [expr {double(abs($new_x - $x) + abs($new_y - $y)) / [$block getDbUnitsPerMicron]}]
  set largest [expr {max($largest, $move)}]
  set total [expr {$total + $move}]
}
puts [format "ECO: legalization moved the new cells %.2f um at most, %.2f um on average" \
  $largest [expr {$total / [llength $new_cells]}]]
record placed [llength $new_cells] $largest

# Plan routes for the new cells' nets
# The global router removes the old wires of these nets and saves their
# guides for detailed routing.
global_route -end_incremental
eco_step "global route of the new cells' nets done"

write_db $::env(ECO_STEP_OUTPUT)
eco_step "written [file tail $::env(ECO_STEP_OUTPUT)]"
