# Held nets for the ECO router

# Hold the routed nets outside a set as special wiring
# The global router then plans only the open nets and takes the held wires
# as fixed shapes.  Each held net keeps its wire detached, to be put back as
# it was, and keeps its route guides.  A net with a shape on M1 or M2, where
# the cells' pins are reached, within the margin of one of the given cells
# is not held but unrouted and added to the open set, unless it is a clock
# net or has a non-default rule, wiring above the top layer, a port or a
# macro pin.  The nets with wiring above the top layer are noted in
# ::held_high.  The guides go once the global router has run
# (drop_held_guides), for the nets that stay held through detailed route.
proc hold_routed_nets {touched_name cells margin_um top_layer} {
  upvar 1 $touched_name touched
  set margin [expr {round($margin_um * [$::block getDbUnitsPerMicron])}]
  set limit [[[[ord::get_db] getTech] findLayer $top_layer] getRoutingLevel]

  # Bin the cells' boxes, grown by the margin, on a 5 um grid
  set bin 5000
  set boxes [dict create]
  foreach inst $cells {
    set box [$inst getBBox]
    set xlo [expr {[$box xMin] - $margin}]
    set ylo [expr {[$box yMin] - $margin}]
    set xhi [expr {[$box xMax] + $margin}]
    set yhi [expr {[$box yMax] + $margin}]
    for {set bx [expr {$xlo / $bin}]} {$bx <= $xhi / $bin} {incr bx} {
      for {set by [expr {$ylo / $bin}]} {$by <= $yhi / $bin} {incr by} {
        dict lappend boxes $bx,$by [list $xlo $ylo $xhi $yhi]
      }
    }
  }

  set held [dict create]
  set ::held_high [dict create]
  set shapes 0
  foreach net [$::block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL" || [dict exists $touched [$net getName]]} {
      continue
    }
    set wire [$net getWire]
    set records {}
    set near 0
    set high 0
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
          lappend records [list via $via [expr {[$box xMin] - [$bounds xMin]}] [expr {[$box yMin] - [$bounds yMin]}]]
          set level [[$via getTopLayer] getRoutingLevel]
          set low [[$via getBottomLayer] getRoutingLevel]
        } else {
          lappend records [list wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          set level [[$box getTechLayer] getRoutingLevel]
          set low $level
        }
        if {$level > $limit} {
          set high 1
        }
        if {!$near && $low <= 2} {
          set xlo [$box xMin]
          set ylo [$box yMin]
          set xhi [$box xMax]
          set yhi [$box yMax]
          for {set bx [expr {$xlo / $bin}]} {$bx <= $xhi / $bin && !$near} {incr bx} {
            for {set by [expr {$ylo / $bin}]} {$by <= $yhi / $bin && !$near} {incr by} {
              if {![dict exists $boxes $bx,$by]} {
                continue
              }
              foreach cell_box [dict get $boxes $bx,$by] {
                lassign $cell_box cxlo cylo cxhi cyhi
                if {$xlo <= $cxhi && $xhi >= $cxlo && $ylo <= $cyhi && $yhi >= $cylo} {
                  set near 1
                  break
                }
              }
            }
          }
        }
      }
    }

    # Route a net near a changed cell again
    # Clock nets stay held, and so do nets that reach a port or a macro pin,
    # since the global router plans their pins' access above the ECO's top
    # layer.
    set boundary [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] getType] eq "BLOCK"} {
        set boundary 1
      }
    }
    if {$near && !$high && !$boundary && [$net getSigType] ne "CLOCK" && [$net getNonDefaultRule] eq "NULL"} {
      odb::dbWire_destroy $wire
      dict set touched [$net getName] $net
      continue
    }

    if {$high} {
      dict set ::held_high [$net getName] 1
    }
    set swire [odb::dbSWire_create $net ROUTED]
    foreach record $records {
      if {[lindex $record 0] eq "via"} {
        lassign $record kind via x y
        odb::dbSBox_create $swire $via $x $y NONE
      } else {
        lassign $record kind layer xlo ylo xhi yhi
        odb::dbSBox_create $swire $layer $xlo $ylo $xhi $yhi NONE
      }
      incr shapes
    }
    $wire detach
    $net setSpecial
    dict set held [$net getName] [list $net $wire]
  }
  puts "ECO: [dict size $held] routed nets held as $shapes fixed shapes"
  return $held
}

# Clear the stored access points of every pin
proc clear_access_points {} {
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
          set count [llength [$mpin getPinAccess]]
          for {set index 0} {$index < $count} {incr index} {
            $mpin clearPinAccess $index
          }
        }
      }
    }
  }
  foreach inst [$::block getInsts] {
    foreach iterm [$inst getITerms] {
      $iterm clearPrefAccessPoints
    }
  }
}

# Put a held net's wire back
proc release_net {held name} {
  lassign [dict get $held $name] net wire
  $net destroySWires
  $net clearSpecial
  $wire attach $net
  return $net
}

# Remove the guides of the nets that stay held through detailed route,
# since the router reads guides of special nets as unconnected
proc drop_held_guides {held} {
  dict for {name pair} $held {
    foreach guide [[lindex $pair 0] getGuides] {
      odb::dbGuide_destroy $guide
    }
  }
}

# Give the held nets back as routed nets, except those with wiring or
# guides above the top layer
# The nets that stay held lose their guides and their pins' stored access
# points: the router computes no access for pins of special nets, and when
# it writes the new access points back it stops with DRT-0300 (preferred
# access point not found) at a pin that keeps one of the release's (seen on
# the top, after its route had ended with no marker).  A signature of each
# given-back net's wire is kept, to count afterwards the nets that the
# router changed.  Returns the nets that stay held.
proc release_held_nets {held} {
  set limit [[[[ord::get_db] getTech] findLayer $::env(ECO_TOP_LAYER)] getRoutingLevel]
  set still [dict create]
  set ::released_wires [dict create]
  dict for {name pair} $held {
    set high [dict exists $::held_high $name]
    foreach guide [[lindex $pair 0] getGuides] {
      if {[[$guide getLayer] getRoutingLevel] > $limit} {
        set high 1
        break
      }
    }
    if {$high} {
      dict set still $name $pair
    } else {
      set net [release_net $held $name]
      dict set ::released_wires $name [wire_signature $net]
    }
  }
  drop_held_guides $still
  dict for {name pair} $still {
    foreach iterm [[lindex $pair 0] getITerms] {
      $iterm clearPrefAccessPoints
    }
  }
  return $still
}

proc wire_signature {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set signature {}
  set length [$wire length]
  for {set index 0} {$index < $length} {incr index} {
    lappend signature [$wire getOpcode $index] [$wire getData $index]
  }
  return $signature
}

# Count the given-back nets whose wire the router changed
proc changed_released_nets {} {
  set count 0
  dict for {name signature} $::released_wires {
    set net [$::block findNet $name]
    if {$net eq "NULL" || [wire_signature $net] ne $signature} {
      incr count
    }
  }
  return $count
}

# Router halo
# The clock tree's non-default rules double the spacing on every layer of
# the kit, the Pad layer's too (4 um), and the router sizes the halo of each
# window to the largest spacing of any such rule.  A halo wider than the
# window leaves vias at its edge without the wires beyond, so the router
# reports line ends and gaps that are not there.  Layers above the top
# routing layer carry no signal wiring, so their rules take the layer's own
# spacing while the router runs.
proc release_router_halo {} {
  set tech [[ord::get_db] getTech]
  set top [[$tech findLayer $::env(ECO_TOP_LAYER)] getRoutingLevel]
  set ::router_halo_rules {}
  foreach rule [concat [$tech getNonDefaultRules] [$::block getNonDefaultRules]] {
    foreach layer [$tech getLayers] {
      if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] <= $top} {
        continue
      }
      set layer_rule [$rule getLayerRule $layer]
      if {$layer_rule eq "NULL" || [$layer_rule getSpacing] <= [$layer getSpacing]} {
        continue
      }
      lappend ::router_halo_rules $layer_rule [$layer_rule getSpacing]
      $layer_rule setSpacing [$layer getSpacing]
    }
  }
  puts "ECO: [expr {[llength $::router_halo_rules] / 2}] rules above $::env(ECO_TOP_LAYER) take their layer's spacing"
}

proc restore_router_halo {} {
  foreach {layer_rule spacing} $::router_halo_rules {
    $layer_rule setSpacing $spacing
  }
}
