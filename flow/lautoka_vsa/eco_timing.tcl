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

# Legalize the leaf buffers that the clock split moved
# The flow's ECO locks every cell but the new and resized ones around its
# legalization; a leaf buffer that clock_split.tcl moved to the centre of
# its registers is freed for it.  The flow's ECO then marks it placed again
# with the others, and routes its nets again, since it moved.
set ::clock_split_moved {}
rename detailed_placement eco_detailed_placement_locked
proc detailed_placement {args} {
  foreach inst $::clock_split_moved {
    $inst setPlacementStatus PLACED
  }
  if {[llength $::clock_split_moved]} {
    puts "ECO: [llength $::clock_split_moved] moved clock buffers legalized with the new cells"
  }
  return [eco_detailed_placement_locked {*}$args]
}

# Unroute the net of a pin, so that the router routes it from its guides
proc open_pin_net {pin} {
  set cut [string last / $pin]
  set inst [$::block findInst [string range $pin 0 [expr {$cut - 1}]]]
  set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [string range $pin [expr {$cut + 1}] end]]}]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "ECO: pin $pin is not in the database"
  }
  set net [$iterm getNet]
  if {[$net isSpecial]} {
    error "ECO: pin $pin is on the special net [$net getName]"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  dict set ::touched [$net getName] $net
  puts "ECO: pin $pin: net [$net getName] is routed again"
}

# Pins whose routed nets are opened ahead of the first route
# The router stops with DRT-1231 where a pin of a net that it routes again
# has all its access points outside the window at hand; a net routed from
# its guides has not stopped it again.  ECO_OPEN_PINS names a file of such
# pins, one a line, as the router's message gives them.
set ::eco_open_pins {}
if {[info exists ::env(ECO_OPEN_PINS)] && $::env(ECO_OPEN_PINS) ne ""} {
  set in [open $::env(ECO_OPEN_PINS)]
  foreach line [split [read $in] \n] {
    set line [string trim $line]
    if {$line ne "" && ![string match "#*" $line]} {
      lappend ::eco_open_pins $line
    }
  }
  close $in
}

# Each call of the router
# The flow's ECO starts the router again in the same session after each
# DRT-1231, up to five times.  The router then goes on from the stopped
# run's partial wiring: on run 34's routed top the fifth start ended with
# 187 markers that its repair passes never cleared.  Here the starts are
# counted up to ECO_ROUTE_STARTS (one unless given), and the flow's ECO sees
# one start: its capture of the router's log, which it reads for the pin, is
# paused while this runs and begun again afterwards, empty, so that it takes
# a failure here as final.  A pin that stops the router goes into the list
# of ECO_OPEN_PINS, and the stage runs again.
rename detailed_route eco_detailed_route_unheld
proc detailed_route {args} {
  foreach pin $::eco_open_pins {
    open_pin_net $pin
  }
  set ::eco_open_pins {}
  set limit [expr {[info exists ::env(ECO_ROUTE_STARTS)] ? $::env(ECO_ROUTE_STARTS) : 1}]
  set captured [expr {![catch {utl::teeStringEnd}]}]
  set starts 0
  while 1 {
    incr starts
    set held [hold_rule_nets]
    release_router_halo $::env(MAX_ROUTING_LAYER)
    utl::teeStringBegin
    set failed [catch {eco_detailed_route_unheld {*}$args} message options]
    set log [utl::teeStringEnd]
    restore_router_halo
    dict for {name pair} $held {
      release_net $held $name
    }
    puts "ECO: [dict size $held] held nets given back their wires"
    if {!$failed || $starts >= $limit
        || ![regexp {DRT-1231\] Pin (\S+) does not have access point} $log -> pin]} {
      break
    }
    puts "ECO: router start $starts stopped with DRT-1231"
    open_pin_net $pin
  }
  puts "ECO: router ran $starts times, [expr {$failed ? "failed" : "ended"}]"
  if {$captured} {
    utl::teeStringBegin
  }
  return -options $options $message
}

source [file join [file dirname [file normalize [info script]]] .. common eco_timing.tcl]
