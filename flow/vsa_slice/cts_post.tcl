# Clock tree completion

set block [ord::get_db_block]

# Read the constraints against the built tree
set ::clock_tree_built 1
read_sdc $::env(SLICE_SDC)
estimate_parasitics -placement

# Latest arrival of a clock rise at a pin, slow corner
# The path iterator reads stored arrivals, so the search is brought up to
# date first.
proc clock_arrival {pin_name} {
  sta::worst_slack_cmd max
  set pin [get_pins $pin_name]
  set vertex [lindex [$pin vertices] 0]
  set latest ""
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ slow \S+ \S+ \^ \(clock prop} [$path tag]]} {
      continue
    }
    set time [$path arrival]
    if {$latest eq "" || $time > $latest} {
      set latest $time
    }
  }
  $paths finish
  if {$latest eq ""} {
    return ""
  }
  return [sta::time_sta_ui $latest]
}

# Collect the tree's nets and the arrival at their drivers
proc tree_nets {root} {
  set found {}
  set pending [list $root]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![[$inst getMaster] isCoreAutoPlaceable]} {
        continue
      }
      if {![regexp {^(BUF|CKINV|INV)} [[$inst getMaster] getName]]} {
        continue
      }
      set output [$inst getFirstOutput]
      set next [$output getNet]
      if {$next eq "NULL"} {
        continue
      }
      set arrival [clock_arrival [$inst getName]/[[$output getMTerm] getName]]
      if {$arrival ne ""} {
        lappend found [list $next $arrival {*}[$inst getLocation]]
      }
      lappend pending $next
    }
  }
  return $found
}

# Mean clock arrival at the registers that drive a macro's inputs
proc launch_arrival {macro} {
  set arrivals {}
  foreach cell [get_fanin -flat -startpoints_only -only_cells \
      -to [get_pins [$macro getName]/* -filter "direction == input"]] {
    set clock_pin [get_pins -quiet [get_full_name $cell]/CLK]
    if {[llength $clock_pin]} {
      set arrival [clock_arrival [get_full_name $clock_pin]]
      if {$arrival ne ""} {
        lappend arrivals $arrival
      }
    }
  }
  if {![llength $arrivals]} {
    return ""
  }
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

# Hang each macro pair ahead of its registers
# The macros need 50 ps of hold at every corner.  Clocking them 30 to 40 ps
# before the registers that drive them turns most of that into setup room on
# the address and write paths, and the read path gains the same time.  The
# two macros that face one channel get a buffer of their own at the channel's
# head, fed from the tree net that puts them the wanted time ahead.
set early_min 30.0
set early_max 40.0
set dbu [$block getDbUnitsPerMicron]
set root [[$block findBTerm clk_main] getNet]
set candidates [tree_nets $root]

# Use the tree's own buffer, since each macro clock pin loads it with 25 fF
set masters [dict create]
foreach candidate $candidates {
  dict incr masters [[[[lindex $candidate 0] getFirstOutput] getInst] getMaster]
}
set buffer_master [lindex [lsort -stride 2 -index 1 -integer -decreasing $masters] 0]
puts "Clock tree: macro clock buffers are [$buffer_master getName]"
puts "Clock tree: [llength $candidates] tree nets to hang macros on"

set pairs [dict create]
foreach entry $::macro_clock_pins {
  set name [lindex $entry 0]
  regexp {r[01]_h([01])} $name -> half
  dict lappend pairs $half [$block findInst $name]
}

dict for {half macros} $pairs {
  set buffer [odb::dbInst_create $block $buffer_master macro_clkbuf_h$half]
  set net [odb::dbNet_create $block macro_clk_h$half]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  set xs {}
  set ys {}
  foreach macro $macros {
    set iterm [$macro findITerm clk]
    $iterm connect $net
    set box [$iterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [$box yMin]
  }
  set x [expr {([tcl::mathop::+ {*}$xs]) / [llength $xs]}]
  set y [expr {[tcl::mathfunc::min {*}$ys] - round(1.0 * $dbu)}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set input [$buffer findITerm A]

  set launch {}
  foreach macro $macros {
    set arrival [launch_arrival $macro]
    if {$arrival ne ""} {
      lappend launch $arrival
    }
  }
  if {![llength $launch]} {
    utl::warn FLW 911 "Macros of half $half have no clocked registers on their inputs, kept on the root."
    $input connect $root
    continue
  }
  set registers [expr {[tcl::mathop::+ {*}$launch] / [llength $launch]}]
  set target [expr {$registers - ($early_min + $early_max) / 2.0}]

  # Try the nets whose estimate lies nearest the target
  # The estimate adds 30 ps for the buffer and 0.2 ps/um of wire.
  set ranked {}
  foreach candidate $candidates {
    lassign $candidate tree_net arrival driver_x driver_y
    set distance [expr {(abs($driver_x - $x) + abs($driver_y - $y)) / double($dbu)}]
    set estimate [expr {$arrival + 30.0 + 0.2 * $distance}]
    lappend ranked [list [expr {abs($estimate - $target)}] $tree_net]
  }
  set best ""
  foreach entry [lrange [lsort -real -index 0 $ranked] 0 23] {
    set tree_net [lindex $entry 1]
    $input connect $tree_net
    estimate_parasitics -placement
    set miss 0.0
    foreach macro $macros {
      set early [expr {$registers - [clock_arrival [$macro getName]/clk]}]
      set miss [expr {$miss + max($early_min - $early, 0.0, $early - $early_max)}]
    }
    if {$best eq "" || $miss < [lindex $best 0]} {
      set best [list $miss $tree_net]
    }
    $input disconnect
    if {$miss == 0} {
      break
    }
  }
  set tree_net [lindex $best 1]
  $input connect $tree_net
  estimate_parasitics -placement
  foreach macro $macros {
    set arrival [clock_arrival [$macro getName]/clk]
    set early [expr {$registers - $arrival}]
    if {$early < $early_min || $early > $early_max} {
      utl::warn FLW 912 "Macro [$macro getName] is clocked [format %.1f $early] ps ahead, outside $early_min to $early_max ps."
    }
    puts "Clock tree: [$macro getName] on [$tree_net getName], [format %.1f $arrival] ps,\
      [format %.1f $early] ps ahead of its registers at [format %.1f $registers] ps"
  }
}

# Repair timing on the built tree
read_sdc $::env(SLICE_SDC)
estimate_parasitics -placement
repair_timing -setup_margin 0 -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
