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
  set ::held_level [dict create]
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
    set top_level 0
    foreach record $records {
      if {[lindex $record 0] eq "via"} {
        set top_level [expr {max($top_level, [[[lindex $record 1] getTopLayer] getRoutingLevel])}]
      } else {
        set top_level [expr {max($top_level, [[lindex $record 1] getRoutingLevel])}]
      }
    }
    dict set ::held_level [$net getName] $top_level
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

# Give the held nets back as routed nets, except the clock tree's nets
# with a non-default rule and nets with wiring or guides above the detailed
# router's top layer
# The router reads the release's clock wires back without the taper that
# brought them to the default rule at their pins, so with them given back
# its first iterations on run 21's top reported some 300 spacing markers
# between clock wires and the rails and pins on M1 and M2, and its repair
# routed clock nets again.  A clock net at a marker of the last pass is
# given back, so that the router sees its corners.  The nets that stay
# held lose their guides and their pins' stored access
# points: the router computes no access for pins of special nets, and when
# it writes the new access points back it stops with DRT-0300 (preferred
# access point not found) at a pin that keeps one of the release's (seen on
# the top, after its route had ended with no marker).  A signature of each
# given-back net's wire is kept, to count afterwards the nets that the
# router changed.  Returns the nets that stay held.
proc release_held_nets {held top_layer} {
  set limit [[[[ord::get_db] getTech] findLayer $top_layer] getRoutingLevel]
  set still [dict create]
  set ::released_wires [dict create]
  dict for {name pair} $held {
    set high [expr {[dict get $::held_level $name] > $limit}]
    if {[[lindex $pair 0] getNonDefaultRule] ne "NULL" && ![dict exists $::rule_nets_routed $name]} {
      set high 1
    }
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

# Note each net's wiring above a layer, vias that reach it included
proc upper_wiring {layer_name} {
  set limit [[[[ord::get_db] getTech] findLayer $layer_name] getRoutingLevel]
  set wiring [dict create]
  foreach net [$::block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
      continue
    }
    set shapes {}
    set paths [odb::dbWirePathItr]
    $paths begin [$net getWire]
    set path [odb::dbWirePath]
    set shape [odb::dbWirePathShape]
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $shape]} {
        set box [$shape cget -shape]
        if {[$box isVia]} {
          set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getVia]}]
          if {[[$via getTopLayer] getRoutingLevel] > $limit} {
            lappend shapes [list [$via getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          }
        } elseif {[[$box getTechLayer] getRoutingLevel] > $limit} {
          lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
    if {[llength $shapes]} {
      dict set wiring [$net getName] [lsort $shapes]
    }
  }
  return $wiring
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

# List the given-back nets whose wire the router changed
proc changed_released_nets {} {
  set names {}
  dict for {name signature} $::released_wires {
    set net [$::block findNet $name]
    if {$net eq "NULL" || [wire_signature $net] ne $signature} {
      lappend names $name
    }
  }
  return $names
}

# Router halo
# The clock tree's non-default rules double the spacing on every layer of
# the kit, the Pad layer's too (4 um), and the router sizes the halo of each
# window to the largest spacing of any such rule.  A halo wider than the
# window leaves vias at its edge without the wires beyond, so the router
# reports line ends and gaps that are not there.  Layers above the router's
# top layer carry no wiring that it can change, so their rules take the
# layer's own spacing while the router runs.
proc release_router_halo {top_layer} {
  set tech [[ord::get_db] getTech]
  set top [[$tech findLayer $top_layer] getRoutingLevel]
  set ::router_halo_rules {}
  set names {}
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
      dict set names [$layer getName] 1
      $layer_rule setSpacing [$layer getSpacing]
    }
  }
  puts "ECO: [expr {[llength $::router_halo_rules] / 2}] rules take their layer's spacing on [join [dict keys $names] {, }]"
}

proc restore_router_halo {} {
  foreach {layer_rule spacing} $::router_halo_rules {
    $layer_rule setSpacing $spacing
  }
}

proc pin_layers {} {
  set tech [[ord::get_db] getTech]
  set bottom [[$tech findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel]
  set layers {}
  foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] <= $bottom} {
      lappend layers $layer
    }
  }
  return $layers
}

# Rectangles of a wire on the pin layers
# Each record is the layer's name, the box and whether its path carries the
# net's rule.
proc pin_layer_rects {wire} {
  set layers [lmap layer [pin_layers] {$layer getName}]
  set rects {}
  if {$wire eq "NULL"} {
    return $rects
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layer ""
  set ruled 0
  set points {}
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode == $odb::dbWireDecoder_PATH || $opcode == $odb::dbWireDecoder_JUNCTION
        || $opcode == $odb::dbWireDecoder_SHORT} {
      set layer [$decoder getLayer]
      set ruled 0
      set points {}
    } elseif {$opcode == $odb::dbWireDecoder_RULE} {
      set ruled 1
    } elseif {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
      lappend points [lrange [$decoder getPoint] 0 1]
      if {[llength $points] >= 2 && [$layer getName] in $layers} {
        lassign [lindex $points end-1] x1 y1
        lassign [lindex $points end] x2 y2
        set half [expr {[$layer getWidth] / 2}]
        lappend rects [list [$layer getName] [expr {min($x1, $x2) - $half}] [expr {min($y1, $y2) - $half}] \
          [expr {max($x1, $x2) + $half}] [expr {max($y1, $y2) + $half}] $ruled]
      }
    } elseif {$opcode == $odb::dbWireDecoder_TECH_VIA || $opcode == $odb::dbWireDecoder_VIA} {
      set via [expr {$opcode == $odb::dbWireDecoder_TECH_VIA ? [$decoder getTechVia] : [$decoder getVia]}]
      lassign [lindex $points end] x y
      foreach box [$via getBoxes] {
        set name [[$box getTechLayer] getName]
        if {$name in $layers} {
          lappend rects [list $name [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] \
            [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}] $ruled]
        }
      }
      set layer [expr {$opcode == $odb::dbWireDecoder_TECH_VIA ? [[$decoder getTechVia] getTopLayer] : [[$decoder getVia] getTopLayer]}]
    }
  }
  return $rects
}

# Note the clock wires on the pin layers ahead of the route
proc note_clock_shapes {} {
  set ::clock_shapes [dict create]
  foreach net [$::block getNets] {
    if {[$net getNonDefaultRule] eq "NULL"} {
      continue
    }
    foreach rect [pin_layer_rects [$net getWire]] {
      dict set ::clock_shapes [list [$net getName] {*}[lrange $rect 0 4]] 1
    }
  }
}

# Check the clock rule's spacing on the pin layers
# A clock shape that carries the rule keeps the rule's spacing to every
# other net's wire, rail and pin where it is new, and to the changed nets'
# wires where it is the release's.  The release's tapered shapes are not judged.
# Returns the number of gaps under the rule.
proc check_clock_spacing {changed} {
  set tech [[ord::get_db] getTech]
  set bucket 2000
  set ruled {}
  foreach net [$::block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL" || [$net isSpecial]} {
      continue
    }
    foreach rect [pin_layer_rects [$net getWire]] {
      lassign $rect layer xlo ylo xhi yhi is_ruled
      set old [dict exists $::clock_shapes [list [$net getName] {*}[lrange $rect 0 4]]]
      if {!$is_ruled && $old} {
        continue
      }
      set spacing [[$rule getLayerRule [$tech findLayer $layer]] getSpacing]
      lappend ruled [list [$net getName] $layer $xlo $ylo $xhi $yhi $spacing $old]
      for {set bx [expr {($xlo - $spacing) / $bucket}]} {$bx <= ($xhi + $spacing) / $bucket} {incr bx} {
        for {set by [expr {($ylo - $spacing) / $bucket}]} {$by <= ($yhi + $spacing) / $bucket} {incr by} {
          set window($layer,$bx,$by) 1
        }
      }
    }
  }

  # Gather the other shapes in those windows, rails and pins included
  set names [lmap layer [pin_layers] {$layer getName}]
  set others {}
  foreach net [$::block getNets] {
    if {[$net isSpecial]} {
      foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
          if {![$box isVia] && [[$box getTechLayer] getName] in $names} {
            lappend others [list [$net getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          }
        }
      }
    } else {
      foreach rect [pin_layer_rects [$net getWire]] {
        lappend others [list [$net getName] {*}[lrange $rect 0 4]]
      }
    }
  }
  foreach inst [$::block getInsts] {
    set box [$inst getBBox]
    set inside 0
    foreach layer $names {
      for {set bx [expr {[$box xMin] / $bucket}]} {$bx <= [$box xMax] / $bucket && !$inside} {incr bx} {
        for {set by [expr {[$box yMin] / $bucket}]} {$by <= [$box yMax] / $bucket} {incr by} {
          if {[info exists window($layer,$bx,$by)]} {
            set inside 1
            break
          }
        }
      }
    }
    if {!$inside} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set owner [$iterm getNet]
      set owner [expr {$owner eq "NULL" ? "[$inst getName]/[[$iterm getMTerm] getName]" : [$owner getName]}]
      foreach pair [$iterm getGeometries] {
        lassign $pair layer rect
        if {[$layer getName] in $names} {
          lappend others [list $owner [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] pin]
        }
      }
    }
  }
  foreach shape $others {
    lassign $shape name layer xlo ylo xhi yhi
    for {set bx [expr {$xlo / $bucket}]} {$bx <= $xhi / $bucket} {incr bx} {
      for {set by [expr {$ylo / $bucket}]} {$by <= $yhi / $bucket} {incr by} {
        if {[info exists window($layer,$bx,$by)]} {
          lappend near($layer,$bx,$by) $shape
        }
      }
    }
  }

  # Measure the gaps
  set faults 0
  set checked 0
  foreach shape $ruled {
    lassign $shape name layer xlo ylo xhi yhi spacing old
    set seen {}
    for {set bx [expr {($xlo - $spacing) / $bucket}]} {$bx <= ($xhi + $spacing) / $bucket} {incr bx} {
      for {set by [expr {($ylo - $spacing) / $bucket}]} {$by <= ($yhi + $spacing) / $bucket} {incr by} {
        if {![info exists near($layer,$bx,$by)]} {
          continue
        }
        foreach other $near($layer,$bx,$by) {
          set other_name [lindex $other 0]
          if {$other_name eq $name || [dict exists $seen $other]} {
            continue
          }
          dict set seen $other 1
          if {$old && ([lindex $other 6] eq "pin" || ![dict exists $changed $other_name])} {
            continue
          }
          lassign $other - - oxlo oylo oxhi oyhi
          incr checked
          set dx [expr {max($oxlo - $xhi, $xlo - $oxhi, 0)}]
          set dy [expr {max($oylo - $yhi, $ylo - $oyhi, 0)}]
          if {$dx * $dx + $dy * $dy < $spacing * $spacing} {
            incr faults
            puts "ECO: $layer clock shape of $name at [expr {$xlo / 1000.0}] [expr {$ylo / 1000.0}] um is\
              [expr {max($dx, $dy)}] nm from $other_name, the rule asks $spacing nm"
          }
        }
      }
    }
  }
  puts "ECO: clock spacing on [join $names {, }]: [llength $ruled] clock shapes, $checked gaps measured, $faults under the rule"
  return $faults
}
