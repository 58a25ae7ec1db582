# Top scan chain stitching

global block
set block [ord::get_db_block]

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

# Buffer master for the scan outputs
# Port buffering skips the scan outputs that the RTL ties low, so each gets a
# buffer of its own here, placed at its pin.
proc output_sink {name chain} {
  set bterm [$::block findBTerm $name]
  set net [$bterm getNet]
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
        return [$iterm getInst]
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
  set master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
  set buffer [odb::dbInst_create $::block $master scan_out${chain}_buffer]
  set port_net [odb::dbNet_create $::block scan_out${chain}_port]
  $bterm connect $port_net
  [$buffer findITerm Y] connect $port_net
  set box [$bterm getBBox]
  set core [$::block getCoreArea]
  $buffer setLocation [$box xMin] [$core yMin]
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Tell a synchronizer's first stage
# Synchronizers come only from the vsa_sync and vsa_reset_sync wrappers, whose
# first stages are the registers meta and stage[0]. Flat names at the top
# separate the hierarchy with a dot.
proc first_stage {inst} {
  return [regexp {(^|[/.])(meta(\\?\[|\$|$)|stage\\?\[0\\?\])} [$inst getName]]
}

# Order flip-flops through bands of ten rows, turning at each band's end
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

# Order one chain's flip-flops clock branch by clock branch
# Each branch (a clock gate's registers, or the free registers of a 50 um strip) is walked in
# bands of rows, and the branches follow each other from west to east. Most scan hops then stay
# inside one branch, where the tree has no skew for hold repair to make up.
proc branch_order {flops} {
  set branches {}
  foreach entry $flops {
    lassign $entry inst x y
    dict lappend branches [branch_of $inst $x] $entry
  }
  set keyed {}
  dict for {branch members} $branches {
    set x_sum 0
    foreach member $members {
      incr x_sum [lindex $member 1]
    }
    lappend keyed [list [expr {$x_sum / [llength $members]}] $members]
  }
  set order {}
  foreach entry [lsort -integer -index 0 $keyed] {
    set members [lindex $entry 1]
    set half [expr {[llength $members] / 2}]
    set members [lsort -integer -index 1 $members]
    set order [concat $order [serpentine [lrange $members 0 [expr {$half - 1}]] up] \
      [serpentine [lrange $members $half end] down]]
  }
  return $order
}

# Name the clock branch of a flip-flop from the net on its clock pin
proc branch_of {inst x} {
  set net [[$inst findITerm CLK] getNet]
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
    return [$net getName]
  }
  return "[$net getName]/[expr {$x / 50000}]"
}

# Stitch one chain from its scan input to its scan output
proc stitch {chain flops} {
  if {![llength $flops]} {
    utl::error FLW 941 "Chain $chain has no scan flip-flops."
  }
  set order [branch_order $flops]

  # End on a register that is no synchronizer's first stage and drives no port
  set tail [llength $order]
  while {$tail > 1} {
    set candidate [lindex $order [expr {$tail - 1}]]
    set net [[$candidate findITerm QN] getNet]
    if {![first_stage $candidate] && ($net eq "NULL" || ![llength [$net getBTerms]])} {
      break
    }
    incr tail -1
  }
  if {$tail < [llength $order]} {
    set end [lindex $order [expr {$tail - 1}]]
    set order [concat [lreplace $order [expr {$tail - 1}] [expr {$tail - 1}]] [list $end]]
  }

  set previous [port_net "scan_in\[$chain\]"]
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $::block "scan_q_[$inst getId]"]
      [$inst findITerm QN] connect $previous
    }
  }
  set buffer [output_sink "scan_out\[$chain\]" $chain]
  set sink [$buffer findITerm A]
  set tie [$sink getNet]
  $sink disconnect
  $sink connect $previous
  if {$tie ne "NULL" && [llength [$tie getITerms]] == 0 && ![llength [$tie getBTerms]]} {
    odb::dbNet_destroy $tie
  }
  puts "Scan: chain $chain has [llength $order] flip-flops, ends on [[lindex $order end] getName]"
}

# Sort the top's scan flip-flops by clock
# Chains 8 and 9 take the main clock's registers, the western and the eastern
# half in branch order, chain 10 the sink clock's and chain 11 the ring clock's.
set domain {}
foreach {clock name} {clk_main main clk_sink sink clk_ring ring} {
  foreach pin [all_registers -clock $clock -clock_pins] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {[regexp {^SDF[HL]x} [[$inst getMaster] getName]]} {
      if {[dict exists $domain [$inst getId]]} {
        utl::error FLW 942 "[$inst getName] is clocked by two clocks."
      }
      dict set domain [$inst getId] $name
    }
  }
}
set groups [dict create main {} sink {} ring {}]
set unclocked 0
foreach inst [$block getInsts] {
  if {![regexp {^SDF[HL]x} [[$inst getMaster] getName]]} {
    continue
  }
  if {![dict exists $domain [$inst getId]]} {
    utl::warn FLW 943 "[$inst getName] has no clock, left off the chains."
    incr unclocked
    continue
  }
  lassign [center $inst] x y
  dict lappend groups [dict get $domain [$inst getId]] [list $inst $x $y]
}
set main [dict get $groups main]
set west {}
set east {}
set ordered [branch_order $main]
set middle [expr {[llength $ordered] / 2}]
foreach entry $main {
  dict set position [lindex $entry 0] $entry
}
foreach inst [lrange $ordered 0 [expr {$middle - 1}]] {
  lappend west [dict get $position $inst]
}
foreach inst [lrange $ordered $middle end] {
  lappend east [dict get $position $inst]
}
stitch 8 $west
stitch 9 $east
stitch 10 [dict get $groups sink]
stitch 11 [dict get $groups ring]
puts "Scan: $unclocked scan flip-flops without a clock"

# Buffer the chain inputs that meet a flip-flop
# The flow buffers the ports before the chains are stitched, so the inputs of the top's own chains
# would drive their first scan flip-flop straight from the pin. The stitching changed the netlist
# under the timer, which refuses new buffers until the parasitics are estimated again.
estimate_parasitics -placement
set port_buffers 0
foreach port [lsort [lmap bterm [$block getBTerms] {$bterm getName}]] {
  if {![string match {scan_in\[*\]} $port]} {
    continue
  }
  set net [[$block findBTerm $port] getNet]
  set direct 0
  foreach iterm [$net getITerms] {
    if {![regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
      set direct 1
    }
  }
  if {!$direct} {
    continue
  }
  lassign [[$block findBTerm $port] getFirstPinLocation] found x y
  regexp {\[(\d+)\]} $port -> chain
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [$net getName] \
    -location [list [expr {double($x) / [$block getDbUnitsPerMicron]}] [expr {double($y) / [$block getDbUnitsPerMicron]}]] \
    -buffer_name scan_in${chain}_port_buffer -net_name scan_in${chain}_port_net
  incr port_buffers
}
puts "Scan: $port_buffers chain inputs buffered at their pins"

# Build the egress write-data tree
estimate_parasitics -placement
source $::env(TOP_FLOW_DIR)/egress_tree.tcl
