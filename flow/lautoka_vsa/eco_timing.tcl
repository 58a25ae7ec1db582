# Timing ECO of the routed top
#
# The top runs the flow's routed-database ECO (flow/common/eco_timing.tcl)
# with two changes around each call of the detailed router, the same two
# that the route step of the physical ECO makes (eco/physical_route.tcl,
# eco/physical_held.tcl):
#
# - The clock tree's nets with a non-default rule keep their wires as fixed
#   special wiring while the router runs.  The router reads those wires back
#   without the taper that brings them to the default rule at their pins, so
#   given back they start every pass with spacing markers to rails and pins
#   on M1 and M2 all over the top.  Nets that the ECO unrouted have no wire
#   and are routed as usual, with their rule.
# - The non-default rules take their layer's own spacing above the top's
#   routing layer while the router runs.  The router sizes each window's
#   halo to the largest spacing of any such rule (4 um on the Pad layer),
#   which makes every window of the whole top large and leaves vias at the
#   halo's edge without the wires beyond.
#
# After each call the rules get their spacing back and the held nets their
# wires.  On run 34's routed top the ECO's router without these changes took
# about an hour a pass and stood at 999 markers after its second pass.

source [file join [file dirname [file normalize [info script]]] .. .. eco physical_held.tcl]

# Hold every routed net with a non-default rule as fixed special wiring
# Returns a dictionary of net name to {net wire}, for release_net.
proc hold_rule_nets {} {
  set held [dict create]
  set shapes 0
  foreach net [$::block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL" || [$net getNonDefaultRule] eq "NULL"} {
      continue
    }
    set wire [$net getWire]
    set swire [odb::dbSWire_create $net ROUTED]
    set paths [odb::dbWirePathItr]
    $paths begin $wire
    set path [odb::dbWirePath]
    set shape [odb::dbWirePathShape]
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $shape]} {
        set box [$shape cget -shape]
        if {[$box isVia]} {
          set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getVia]}]
          set bounds [$via getBBox]
          odb::dbSBox_create $swire $via [expr {[$box xMin] - [$bounds xMin]}] \
            [expr {[$box yMin] - [$bounds yMin]}] NONE
        } else {
          odb::dbSBox_create $swire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
        }
        incr shapes
      }
    }
    $wire detach
    $net setSpecial
    # The router reads guides of special nets as unconnected, and stops
    # with DRT-0300 where a pin of a special net keeps a stored access point.
    foreach guide [$net getGuides] {
      odb::dbGuide_destroy $guide
    }
    foreach iterm [$net getITerms] {
      $iterm clearPrefAccessPoints
    }
    dict set held [$net getName] [list $net $wire]
  }
  puts "ECO: [dict size $held] nets with a non-default rule held as $shapes fixed shapes"
  return $held
}

rename detailed_route eco_detailed_route_unheld
proc detailed_route {args} {
  set held [hold_rule_nets]
  release_router_halo $::env(MAX_ROUTING_LAYER)
  set failed [catch {eco_detailed_route_unheld {*}$args} message options]
  restore_router_halo
  dict for {name pair} $held {
    release_net $held $name
  }
  puts "ECO: [dict size $held] held nets given back their wires"
  return -options $options $message
}

source [file join [file dirname [file normalize [info script]]] .. common eco_timing.tcl]
