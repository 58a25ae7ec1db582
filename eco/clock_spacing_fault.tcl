# Clock spacing check on a damaged copy

source [file dirname [info script]]/physical_held.tcl
read_db $::env(ECO_FAULT_ODB)
set ::block [ord::get_db_block]

# Check the release with every net taken as changed
note_clock_shapes
set everything [dict create]
foreach net [$::block getNets] {
  dict set everything [$net getName] 1
}
set clean [check_clock_spacing $everything]
puts "eco-clock-spacing-fault: release, $clean gaps under the rule"

# Plant a wire of a signal net 20 nm beside a ruled clock shape on M2
set target {}
foreach net [$::block getNets] {
  if {[$net getNonDefaultRule] eq "NULL"} {
    continue
  }
  foreach rect [pin_layer_rects [$net getWire]] {
    if {[lindex $rect 0] eq "M2" && [lindex $rect end]} {
      set target $rect
      break
    }
  }
  if {[llength $target]} {
    break
  }
}
if {![llength $target]} {
  error "eco-clock-spacing-fault: no ruled clock shape on M2"
}
lassign $target layer xlo ylo xhi yhi
set victim ""
foreach net [$::block getNets] {
  if {![$net isSpecial] && [$net getNonDefaultRule] eq "NULL" && [$net getWire] ne "NULL" && [$net getSigType] eq "SIGNAL"} {
    set victim $net
    break
  }
}
set half [expr {[[[ord::get_db_tech] findLayer M2] getWidth] / 2}]
set encoder [odb::dbWireEncoder]
$encoder append [$victim getWire]
$encoder newPath [[ord::get_db_tech] findLayer M2] ROUTED
$encoder addPoint $xlo [expr {$yhi + 20 + $half}]
$encoder addPoint $xhi [expr {$yhi + 20 + $half}]
$encoder end
set planted [check_clock_spacing [dict create [$victim getName] 1]]
puts "eco-clock-spacing-fault: planted wire of [$victim getName], $planted gaps under the rule"

if {$clean != 0} {
  error "eco-clock-spacing-fault: the release fails the check"
}
if {$planted == 0} {
  error "eco-clock-spacing-fault: the planted wire passed"
}
puts "eco-clock-spacing-fault: the planted wire failed, as it must"
