# Scan chain stitching

# Database handle for the procedures below
global block
set block [ord::get_db_block]
set chains 4

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Net of an input port
proc port_net {name} {
  set bterm [$::block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $bterm connect $net
  }
  return $net
}

# Master of the buffers that drive the output ports
proc port_buffer_master {} {
  foreach bterm [$::block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm isOutputSignal] && [regexp {^BUF} [$master getName]]} {
        return $master
      }
    }
  }
  utl::error FLW 932 "No output port has a buffer to copy."
}

# Pin that feeds an output port, at its port buffer
# Port buffering skips the scan outputs, which the RTL ties low, so each
# gets a buffer of its own here, placed at its pin.
proc output_sink {name chain} {
  set bterm [$::block findBTerm $name]
  set net [$bterm getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      if {[regexp {^BUF} [[$inst getMaster] getName]]} {
        return [$inst findITerm A]
      }
    }
  }

  # Remove the tie that drove the port
  $bterm disconnect
  if {$net ne "NULL" && ![llength [$net getBTerms]]} {
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {!$loads} {
      foreach iterm [$net getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $net
    }
  }

  # Add the port buffer
  set buffer [odb::dbInst_create $::block [port_buffer_master] scan_out${chain}_buffer]
  set port_net [odb::dbNet_create $::block scan_out${chain}_port]
  $bterm connect $port_net
  [$buffer findITerm Y] connect $port_net
  set box [$bterm getBBox]
  set core [$::block getCoreArea]
  $buffer setLocation [$box xMin] [$core yMin]
  $buffer setPlacementStatus PLACED
  return [$buffer findITerm A]
}

# Tell a synchronizer's first stage
# Synchronizers come only from the vsa_sync and vsa_reset_sync wrappers,
# whose first stages are the registers meta and stage[0].
proc first_stage {inst} {
  return [regexp {(^|/)(meta(\\?\[|\$|$)|stage\\?\[0\\?\])} [$inst getName]]
}

# Order flip-flops through bands of ten rows, turning at each band's end
# Neighbours on a chain then sit a few microns apart and mostly share a
# clock leaf, which keeps the scan hops short and their hold repair small.
proc serpentine {flops direction} {
  set band [expr {10 * [[[lindex [$::block getRows] 0] getSite] getHeight]}]
  set keyed {}
  foreach entry $flops {
    lassign $entry inst x y
    set row [expr {$y / $band}]
    set step [expr {$direction eq "up" ? $row : -$row}]
    lappend keyed [list $step [expr {$row % 2 ? -$x : $x}] $inst]
  }
  set order {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend order [lindex $entry 2]
  }
  return $order
}

# Collect the scan flip-flops
set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^SDF[HL]x} [[$inst getMaster] getName]]} {
    lassign [center $inst] x y
    lappend flops [list $inst $x $y]
  }
}
set total [llength $flops]
if {$total < $chains} {
  utl::error FLW 931 "Only $total scan flip-flops for $chains chains."
}

# Cut the slice into one column of equal count per chain
# Each chain climbs the west half of its column and comes back down the
# east half, so it starts and ends at the south edge, under its pins.
set flops [lsort -integer -index 1 $flops]
for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * $total / $chains}]
  set last [expr {($chain + 1) * $total / $chains - 1}]
  set column [lrange $flops $first $last]
  set half [expr {[llength $column] / 2}]
  set order [concat \
    [serpentine [lrange $column 0 [expr {$half - 1}]] up] \
    [serpentine [lrange $column $half end] down]]

  # End on a register that is no synchronizer's first stage and drives no port
  set tail [llength $order]
  while {$tail > 1} {
    set candidate [lindex $order [expr {$tail - 1}]]
    set net [[$candidate findITerm QN] getNet]
    if {![first_stage $candidate] && ![llength [$net getBTerms]]} {
      break
    }
    incr tail -1
  }
  if {$tail < [llength $order]} {
    set end [lindex $order [expr {$tail - 1}]]
    set order [concat [lreplace $order [expr {$tail - 1}] [expr {$tail - 1}]] [list $end]]
  }

  # Stitch the chain
  set previous [port_net "scan_in\[$chain\]"]
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  set sink [output_sink "scan_out\[$chain\]" $chain]
  set tie [$sink getNet]
  $sink disconnect
  $sink connect $previous
  if {$tie ne "NULL" && [llength [$tie getITerms]] <= 1 && ![llength [$tie getBTerms]]} {
    foreach iterm [$tie getITerms] {
      odb::dbInst_destroy [$iterm getInst]
    }
    odb::dbNet_destroy $tie
  }
  puts "Scan: chain $chain has [llength $order] flip-flops, ends on [[lindex $order end] getName]"
}
