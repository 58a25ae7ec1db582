# Port buffers at their pins

# The placer puts each port buffer beside the logic that it serves, so a
# long wire can join the buffer to its pin.  On run 15 the buffer of
# eg_data[48] stood 46 um from its pin, and the block's Liberty model, which
# lumps that wire into a load, read its clock to output 5 ps under flat
# timing.  Each port buffer moves to the core edge at its pin, and the
# detailed placer legalizes it there; repair then drives the logic's side of
# the wire.
set block [ord::get_db_block]
set core [$block getCoreArea]
set moved 0
set farthest 0

# Buffer that serves a port alone
proc port_buffer {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] eq "CLOCK" || [llength [$net getBTerms]] != 1
      || [llength [$net getITerms]] != 1} {
    return ""
  }
  set inst [[lindex [$net getITerms] 0] getInst]
  if {![regexp {^BUF} [[$inst getMaster] getName]]} {
    return ""
  }
  return $inst
}

# Move each buffer inside the core at its pin
foreach bterm [$block getBTerms] {
  set buffer [port_buffer $bterm]
  if {$buffer eq "" || [$bterm getFirstPinPlacementStatus] eq "NONE"} {
    continue
  }
  set pin [$bterm getBBox]
  set master [$buffer getMaster]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2 - [$master getWidth] / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2 - [$master getHeight] / 2}]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
  lassign [$buffer getLocation] old_x old_y
  set farthest [expr {max($farthest, abs($old_x - $x) + abs($old_y - $y))}]
  $buffer setLocation $x $y
  incr moved
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
puts [format "Port buffers: %d moved to their pins, the farthest by %.1f um" $moved [expr {double($farthest) / $dbu}]]
