# Split wide leaf clock nets
#
# A leaf buffer of the clock tree whose registers lie far apart drives one
# long wire, and the registers at its far end see a slow clock edge.  The
# tree builder's clustering does not always hold its diameter: on top run 15
# one leaf buffer of a PPS store entry drove 15 registers over 59 x 43 um,
# and the farthest one read 64.5 ps of clock slew at the typical corner
# against the 60 ps limit.
#
# split_clock_net parts the net's registers in two groups by location
# (two-means, seeded with the two registers farthest apart) and gives the
# second group a copy of the leaf buffer, fed from the same net as the
# original.  Both groups stay one buffer stage below the same net, so their
# insertion delay changes by the smaller load and the shorter wire only.
# The copy stands at the centre of its group, and the original moves to the
# centre of the registers that it keeps: on top run 35 a level-four buffer
# of the east channel drove ten registers 35 um away and read 60.3 ps at
# TT, which splitting alone would have left.  Both must be legalized by the
# caller; the moved originals are listed in ::clock_split_moved.
#
# A dummy load of the tree builder (a buffer or inverter whose output drives
# nothing) does not make a net an upper net: it stays on the original.

proc clock_split_location {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set inst [$iterm getInst]
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

# A buffer or inverter input whose cell drives nothing: a dummy load
proc clock_split_dummy {iterm} {
  set inst [$iterm getInst]
  if {![regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
    return 0
  }
  foreach out [$inst getITerms] {
    if {[$out isOutputSignal] && [$out getNet] ne "NULL" && [llength [[$out getNet] getITerms]] > 1} {
      return 0
    }
  }
  return 1
}

# The leaf buffer and register pins of a clock net, or an empty list where
# the net is not a leaf net driven by a buffer.
proc clock_split_leaf {net} {
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal] || [$iterm getIoType] eq "INPUT"} {
      if {[clock_split_dummy $iterm]} {
        continue
      }
      if {[$master isBlock] || [regexp {^(BUF|INV|CKINV|HB|ICG)} [$master getName]]} {
        return {}
      }
      lappend loads $iterm
    }
  }
  if {$driver eq "" || [llength [$net getBTerms]]
      || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
    return {}
  }
  return [list $driver $loads]
}

proc split_clock_net {net} {
  set block [ord::get_db_block]
  set leaf [clock_split_leaf $net]
  if {![llength $leaf]} {
    puts "Clock split: [$net getName] is not a leaf net of a buffer, left as it is"
    return 0
  }
  lassign $leaf driver loads
  if {[llength $loads] < 4} {
    puts "Clock split: [$net getName] has [llength $loads] registers, left as it is"
    return 0
  }
  set buffer [$driver getInst]
  set input_net [[$buffer findITerm A] getNet]

  # Seeds: the two registers farthest apart
  set points {}
  foreach load $loads {
    lappend points [clock_split_location $load]
  }
  set best -1
  set n [llength $points]
  for {set i 0} {$i < $n} {incr i} {
    lassign [lindex $points $i] xi yi
    for {set j [expr {$i + 1}]} {$j < $n} {incr j} {
      lassign [lindex $points $j] xj yj
      set d [expr {abs($xi - $xj) + abs($yi - $yj)}]
      if {$d > $best} {
        set best $d
        set centres [list [list $xi $yi] [list $xj $yj]]
      }
    }
  }

  # Two-means on the register locations
  for {set round 0} {$round < 10} {incr round} {
    set groups {{} {}}
    foreach point $points {
      lassign $point x y
      set distances {}
      foreach centre $centres {
        lassign $centre cx cy
        lappend distances [expr {abs($x - $cx) + abs($y - $cy)}]
      }
      set k [expr {[lindex $distances 1] < [lindex $distances 0] ? 1 : 0}]
      lset groups $k [concat [lindex $groups $k] [list $point]]
    }
    set centres {}
    foreach group $groups {
      set sx 0.0
      set sy 0.0
      foreach point $group {
        lassign $point x y
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
      }
      set count [expr {max([llength $group], 1)}]
      lappend centres [list [expr {round($sx / $count)}] [expr {round($sy / $count)}]]
    }
  }

  # The second group goes to a copy of the buffer
  set base [$buffer getName]_split
  set name $base
  set suffix 0
  while {[$block findInst $name] ne "NULL" || [$block findNet ${name}_net] ne "NULL"} {
    set name ${base}[incr suffix]
  }
  set copy [odb::dbInst_create $block [$buffer getMaster] $name]
  set copy_net [odb::dbNet_create $block ${name}_net]
  $copy_net setSigType CLOCK
  [$copy findITerm A] connect $input_net
  [$copy findITerm Y] connect $copy_net
  set moved 0
  foreach load $loads point $points {
    lassign $point x y
    set distances {}
    foreach centre $centres {
      lassign $centre cx cy
      lappend distances [expr {abs($x - $cx) + abs($y - $cy)}]
    }
    if {[lindex $distances 1] < [lindex $distances 0]} {
      $load disconnect
      $load connect $copy_net
      incr moved
    }
  }
  lassign [lindex $centres 1] cx cy
  $copy setOrient R0
  $copy setLocation $cx $cy
  $copy setPlacementStatus PLACED
  if {[$net getNonDefaultRule] ne "NULL"} {
    $copy_net setNonDefaultRule [$net getNonDefaultRule]
  }
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  puts [format "Clock split: %s drives %d of %d registers from (%.1f, %.1f) um, beside %s" \
    $name $moved [llength $loads] [expr {double($cx) / $dbu}] [expr {double($cy) / $dbu}] [$buffer getName]]

  # The original goes to the centre of the registers that it keeps
  lassign [lindex $centres 0] ox oy
  lassign [$buffer getLocation] bx by
  $buffer setLocation $ox $oy
  lappend ::clock_split_moved $buffer
  puts [format "Clock split: %s moves from (%.1f, %.1f) to (%.1f, %.1f) um, beside its %d registers" \
    [$buffer getName] [expr {double($bx) / $dbu}] [expr {double($by) / $dbu}] \
    [expr {double($ox) / $dbu}] [expr {double($oy) / $dbu}] [expr {[llength $loads] - $moved}]]
  return 1
}

# Hang a register from an upper net of the tree on a leaf net
# The tree builder can leave a register on a net that otherwise drives the
# next level's buffers (top run 15: one PPS store register on the net of
# twelve leaf buffers, at the far end of its wire).  The register moves to
# the output net of the nearest of those buffers, which drives registers of
# the same branch, so that it is also clocked as late as they are.
proc clock_rehang {iterm} {
  set net [$iterm getNet]
  lassign [clock_split_location $iterm] x y
  set best ""
  foreach load [$net getITerms] {
    set inst [$load getInst]
    if {$load eq $iterm || [$load getIoType] ne "INPUT"
        || ![regexp {^BUF} [[$inst getMaster] getName]]} {
      continue
    }
    set out [[$inst findITerm Y] getNet]
    if {$out eq "NULL" || [llength [$out getITerms]] < 2} {
      continue
    }
    lassign [$inst getLocation] bx by
    set d [expr {abs($bx - $x) + abs($by - $y)}]
    if {$best eq "" || $d < $distance} {
      set best $out
      set distance $d
      set buffer [$inst getName]
    }
  }
  if {$best eq ""} {
    puts "Clock split: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] on [$net getName] has no leaf net to move to, left as it is"
    return 0
  }
  $iterm disconnect
  $iterm connect $best
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  puts [format "Clock split: %s/%s moves from %s to %s of %s, %.1f um away" \
    [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$net getName] [$best getName] $buffer \
    [expr {double($distance) / $dbu}]]
  return 1
}

# Split the leaf nets of register clock pins whose slew exceeds a limit, in
# the library's time unit (ps on this platform), at the slowest corner
# loaded: a register on an upper net moves to a leaf net (clock_rehang), and
# a leaf net is split (split_clock_net).  Returns the number of changes.
proc split_slow_clock_nets {limit} {
  set block [ord::get_db_block]
  set ::clock_split_moved {}
  set nets {}
  set upper {}
  foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "is_clock==1"] {
    set slew [get_property $pin slew_max]
    if {$slew > $limit} {
      set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
      puts [format "Clock split: %s reads %.1f ps (limit here %.1f ps)" \
        [get_full_name $pin] $slew $limit]
      if {[llength [clock_split_leaf $net]]} {
        dict set nets [$net getName] $net
      } else {
        lappend upper [sta::sta_to_db_pin $pin]
      }
    }
  }
  set split 0
  foreach iterm $upper {
    incr split [clock_rehang $iterm]
  }
  dict for {name net} $nets {
    incr split [split_clock_net $net]
  }
  return $split
}

# Move every register on an upper net of the tree to a leaf net
# A net counts as an upper net when it drives a buffer whose own net drives
# further loads; dummy loads that the tree builder adds do not count.
# Returns the number of registers moved.
proc rehang_upper_registers {} {
  set moved 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set buffers 0
    set registers {}
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} {
        continue
      }
      if {[regexp {^(BUF|INV|CKINV|HB)} [$master getName]]} {
        set out [$inst findITerm Y]
        if {$out ne "NULL" && [$out getNet] ne "NULL" && [llength [[$out getNet] getITerms]] > 1} {
          incr buffers
        }
      } elseif {![string match ICG* [$master getName]]} {
        lappend registers $iterm
      }
    }
    if {$buffers} {
      foreach iterm $registers {
        incr moved [clock_rehang $iterm]
      }
    }
  }
  return $moved
}
