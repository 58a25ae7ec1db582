# Clock tree completion

set block [ord::get_db_block]

# Spread the descriptor queue's entry gates over their registers
# The tree builder puts each clock gate and its first buffer in the middle of
# the gate's registers.  Every queue entry's registers span the whole queue,
# so the 64 entry gates and their first buffers stacked in one 14 x 15 um
# patch, where detailed route could not clear pin access.  Each gate and its
# first buffer move to their own point of an 8 x 8 grid over the queue's
# registers, in the order of their registers' middle.
set dbu [$block getDbUnitsPerMicron]
set gates {}
set sinks_x {}
set sinks_y {}
set cleared 0
foreach inst [$block getInsts] {
  if {![string match "u_queue/g_entry*" [$inst getName]] || ![regexp {^ICG} [[$inst getMaster] getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  lappend gates [list $inst $x $y]

  # Walk the entry's tree to its registers
  # Each entry's tree also got a root rule of its own, so a third of the 384
  # entry clock nets ran double-spaced through the queue.  The rule is taken
  # off them here, and the trunk keeps its own.
  set pending [list [[$inst findITerm GCLK] getNet]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[$net getNonDefaultRule] ne "NULL"} {
      $net setNonDefaultRule NULL
      incr cleared
    }
    foreach iterm [$net getITerms] {
      set load [$iterm getInst]
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[regexp {^(BUF|INV)} [[$load getMaster] getName]]} {
        # Dummy loads of the tree have no output net
        set output [[$load getFirstOutput] getNet]
        if {$output ne "NULL"} {
          lappend pending $output
        }
      } else {
        lassign [$load getLocation] x y
        lappend sinks_x $x
        lappend sinks_y $y
      }
    }
  }
}
set grid_size 8
if {[llength $gates] != $grid_size * $grid_size} {
  utl::error FLW 913 "Expected [expr {$grid_size * $grid_size}] queue entry gates, found [llength $gates]."
}
puts "Clock tree: non-default rule taken off $cleared queue clock nets"

# Lay the grid over the middle three quarters of the registers
set sinks_x [lsort -integer $sinks_x]
set sinks_y [lsort -integer $sinks_y]
set count [llength $sinks_x]
set x_low [lindex $sinks_x [expr {$count / 8}]]
set x_high [lindex $sinks_x [expr {$count * 7 / 8}]]
set y_low [lindex $sinks_y [expr {$count / 8}]]
set y_high [lindex $sinks_y [expr {$count * 7 / 8}]]
puts [format "Clock tree: queue entry gates spread over x %.1f to %.1f um, y %.1f to %.1f um" \
  [expr {double($x_low) / $dbu}] [expr {double($x_high) / $dbu}] \
  [expr {double($y_low) / $dbu}] [expr {double($y_high) / $dbu}]]

# Move each gate and the buffers on its output
set sorted [lsort -integer -index 2 $gates]
for {set row 0} {$row < $grid_size} {incr row} {
  set row_gates [lrange $sorted [expr {$row * $grid_size}] [expr {($row + 1) * $grid_size - 1}]]
  set column 0
  foreach gate [lsort -integer -index 1 $row_gates] {
    set inst [lindex $gate 0]
    set x [expr {$x_low + ($x_high - $x_low) * $column / ($grid_size - 1)}]
    set y [expr {$y_low + ($y_high - $y_low) * $row / ($grid_size - 1)}]
    $inst setLocation $x $y
    set x [expr {$x + [[$inst getMaster] getWidth]}]
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
      set load [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^(BUF|INV)} [[$load getMaster] getName]]} {
        $load setLocation $x $y
        set x [expr {$x + [[$load getMaster] getWidth]}]
      }
    }
    incr column
  }
}
detailed_placement
check_placement -verbose

# First scan input on a net, through buffers
proc scan_input {net} {
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^SDF} $master] && [[$iterm getMTerm] getName] eq "SI"} {
        return $iterm
      }
      if {[regexp {^BUF} $master]} {
        lappend pending [[$inst findITerm Y] getNet]
      }
    }
  }
  return ""
}

# Restitch each chain leaf by leaf
# The chains were stitched in placement, before the tree existed, so a third
# of the hops joined registers on different leaves and needed hold buffers.
# Each chain keeps its registers, its first visit of each leaf and its last
# register, and takes all its registers of one leaf in a row.
for {set chain 0} {$chain < 4} {incr chain} {
  set head [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set first [scan_input $head]
  set head [$first getNet]
  set order {}
  set visited [dict create]
  set input $first
  while {$input ne "" && ![dict exists $visited [[$input getInst] getName]]} {
    set inst [$input getInst]
    dict set visited [$inst getName] 1
    lappend order $inst
    set input [scan_input [[$inst findITerm QN] getNet]]
  }

  set groups [dict create]
  foreach inst [lrange $order 0 end-1] {
    dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set previous $head
  foreach inst [concat {*}[dict values $groups] [lrange $order end end]] {
    set scan_in [$inst findITerm SI]
    $scan_in disconnect
    $scan_in connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  puts "Scan: chain $chain restitched, [llength $order] flip-flops on [dict size $groups] leaves"
}

# Read the constraints against the built tree
# The macro gates' lead before the tree gives way to the built tree.
set macro_gates [get_cells -quiet -hierarchical -filter "ref_name =~ ICG* && full_name =~ *u_clock_gate*"]
if {[llength $macro_gates]} {
  unset_clock_latency [get_pins -of_objects $macro_gates -filter "name == CLK"]
}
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

# Clock pins of the registers that drive a macro's inputs
# The macro's own clock gate is no register here.
proc launch_pins {macro} {
  set pins {}
  foreach cell [get_fanin -flat -startpoints_only -only_cells \
      -to [get_pins [$macro getName]/* -filter "direction == input"]] {
    if {[string match ICG* [get_property [get_lib_cells -of_objects $cell] name]]} {
      continue
    }
    set clock_pin [get_pins -quiet [get_full_name $cell]/CLK]
    if {[llength $clock_pin]} {
      lappend pins [get_full_name $clock_pin]
    }
  }
  return $pins
}

# Lead of a macro's clock over the mean of its registers
# The registers are measured each time, because the macro buffer loads the
# tree net that it hangs on and delays the registers below that net.
proc macro_lead {macro} {
  set arrivals {}
  foreach pin [dict get $::launch [$macro getName]] {
    set arrival [clock_arrival $pin]
    if {$arrival ne ""} {
      lappend arrivals $arrival
    }
  }
  set registers [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set arrival [clock_arrival [$macro getName]/clk]
  return [list [expr {$registers - $arrival}] $arrival $registers]
}

# Distance of a pair from the target lead, and its smaller lead,
# with its buffer on a tree net and of a size
proc pair_miss {buffer macros tree_net master} {
  set input [$buffer findITerm A]
  $buffer swapMaster $master
  $input connect $tree_net
  estimate_parasitics -placement
  set middle $::early_target
  set miss 0.0
  set least ""
  foreach macro $macros {
    set early [lindex [macro_lead $macro] 0]
    set miss [expr {max($miss, abs($early - $middle))}]
    if {$least eq "" || $early < $least} {
      set least $early
    }
  }
  $input disconnect
  return [list $miss $least]
}

# Try a pair's buffer on some tree nets
# Every net is tried with the tree's own buffer, and the three that clock the
# pair least beyond the target again with smaller buffers.
proc try_nets {buffer macros nets} {
  set tree_master [lindex $::buffer_masters 0]
  set tried {}
  set early {}
  foreach candidate $nets {
    set tree_net [lindex $candidate 0]
    lassign [pair_miss $buffer $macros $tree_net $tree_master] miss least
    lappend tried [list $miss $tree_net $tree_master]
    if {$least > $::early_target} {
      lappend early [list $least $tree_net]
    }
  }
  foreach entry [lrange [lsort -real -index 0 $early] 0 2] {
    set tree_net [lindex $entry 1]
    foreach master [lrange $::buffer_masters 1 end] {
      lappend tried [list [lindex [pair_miss $buffer $macros $tree_net $master] 0] $tree_net $master]
    }
  }
  return $tried
}

# Hang a pair's buffer where both macros come nearest the target lead
# Smaller buffers delay a pair in steps of a few picoseconds.  The wire from a
# tree net to the channel head adds 20 to 70 ps, so no estimate picks the
# nets.  Nets with a pin near the channel head are tried first, and the others
# only when none of those brings the pair within 3 ps of the target, because
# the routed wire from a far net came out up to 9 ps slower than its
# placement estimate and took a pair out of the window.
proc hang_pair {buffer macros} {
  set input [$buffer findITerm A]
  if {[$input getNet] ne "NULL"} {
    $input disconnect
  }
  set arrivals {}
  foreach macro $macros {
    foreach pin [dict get $::launch [$macro getName]] {
      lappend arrivals [clock_arrival $pin]
    }
  }
  set registers [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set middle $::early_target
  lassign [$buffer getLocation] buffer_x buffer_y
  set near {}
  set usable {}
  foreach candidate $::candidates {
    lassign $candidate tree_net arrival
    if {$arrival > $registers - $middle - 15.0} {
      continue
    }
    lappend usable $candidate
    set nearest ""
    foreach iterm [$tree_net getITerms] {
      lassign [[$iterm getInst] getLocation] x y
      set distance [expr {(abs($x - $buffer_x) + abs($y - $buffer_y)) / double($::hang_dbu)}]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
      }
    }
    if {$nearest ne "" && $nearest <= $::hang_reach} {
      lappend near $candidate
    }
  }
  puts "Clock tree: [llength $near] of [llength $usable] tree nets within $::hang_reach um of [$buffer getName]"

  set tried {}
  if {[llength $near]} {
    set tried [try_nets $buffer $macros $near]
  }
  if {![llength $tried] || [lindex [lsort -real -index 0 $tried] 0 0] > $::hang_slack} {
    set tried [concat $tried [try_nets $buffer $macros $usable]]
  }
  lassign [lindex [lsort -real -index 0 $tried] 0] miss tree_net master
  $buffer swapMaster $master
  $input connect $tree_net
  estimate_parasitics -placement
  puts "Clock tree: [llength $tried] places tried for [$buffer getName]"
  foreach macro $macros {
    lassign [macro_lead $macro] early arrival registers
    puts "Clock tree: [$macro getName] on [$tree_net getName] through [$master getName],\
      [format %.1f $arrival] ps, [format %.1f $early] ps ahead of its registers at [format %.1f $registers] ps"
  }
}

# Hang each macro pair ahead of its registers
# The macros need 50 ps of hold at every corner.  Clocking them 30 to 40 ps
# before the registers that drive them turns most of that into setup room on
# the address and write paths, and the read path gains the same time.  The
# two macros that face one channel get a buffer of their own at the channel's
# head, fed from the tree net that puts them the wanted time ahead.
set ::early_min 30.0
set ::early_max 40.0
set ::hang_reach 25.0

# Aim at the middle of the window
# Hung on nets near the channel head, the pairs led their registers by 1.6 to
# 3.1 ps more after routing than estimated here (run 13).
set ::early_target 35.0
set ::hang_slack 3.0
set ::hang_dbu $dbu
set root [[$block findBTerm clk_main] getNet]
set ::candidates [tree_nets $root]
puts "Clock tree: [llength $::candidates] tree nets to hang macros on"

# Offer the tree's own buffer and smaller ones of its flavour
set masters [dict create]
foreach candidate $::candidates {
  dict incr masters [[[[lindex $candidate 0] getFirstOutput] getInst] getMaster]
}
set tree_master [lindex [lsort -stride 2 -index 1 -integer -decreasing $masters] 0]
set ::buffer_masters [list $tree_master]
foreach size {x16f x12f x10 x8 x6f x5 x4f x3 x2} {
  set master [[ord::get_db] findMaster [regsub {x[0-9]+f?_} [$tree_master getName] "${size}_"]]
  if {$master ne "NULL"} {
    lappend ::buffer_masters $master
  }
}
puts "Clock tree: macro clock buffers from [lmap master $::buffer_masters {$master getName}]"

set pairs [dict create]
set ::launch [dict create]
set ::held [dict create]
foreach entry $::macro_clock_pins {
  set macro [$block findInst [lindex $entry 0]]
  dict set ::held [$macro getName] [lrange $entry 1 2]
  regexp {r[01]_h([01])} [$macro getName] -> half
  dict lappend pairs $half $macro
  dict set ::launch [$macro getName] [launch_pins $macro]
}

set buffers [dict create]
dict for {half macros} $pairs {
  set buffer [odb::dbInst_create $block $tree_master macro_clkbuf_h$half]
  set net [odb::dbNet_create $block macro_clk_h$half]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  set xs {}
  set ys {}
  foreach macro $macros {
    lassign [dict get $::held [$macro getName]] holder pin
    set iterm [[$block findInst $holder] findITerm $pin]
    $iterm connect $net
    set box [$iterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [$box yMin]
  }
  set x [expr {([tcl::mathop::+ {*}$xs]) / [llength $xs]}]
  set y [expr {[tcl::mathfunc::min {*}$ys] - round(1.0 * $dbu)}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  dict set buffers $half $buffer

  if {![llength [concat {*}[lmap macro $macros {dict get $::launch [$macro getName]}]]]} {
    utl::warn FLW 911 "Macros of half $half have no clocked registers on their inputs, kept on the root."
    [$buffer findITerm A] connect $root
    continue
  }
  hang_pair $buffer $macros
}

# Repair timing on the built tree
# Hold repair inside the partition may use the library's delay cells.  The
# platform keeps every xp cell from repair, HB1xp67 to HB4xp67 with them; at
# FF they give 15 to 35 ps for 0.8 to 1.4 times a BUFx2's area, whose 12 ps
# made the hold buffers of release 1.2's first build 3.0 points of the
# partition's utilization.  Repair takes one delay cell for every path, and
# HB4xp67 on the paths from the chain inputs, which need about 50 ps of hold
# within a 263 ps setup budget, left them 14 ps short of setup after global
# route (run 26).  So the paths from the inputs are repaired in a second
# pass, with the delay cells barred again; in the first their outside
# minimum is raised out of reach.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
read_sdc $::env(SLICE_SDC)
set input_ports {}
foreach port [all_inputs] {
  if {[get_full_name $port] ne "clk_main"} {
    lappend input_ports $port
  }
}
set_input_delay {*}[at_mean_arrival clk_main] -min 500 $input_ports
estimate_parasitics -placement
repair_timing -setup_margin 0 -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
detailed_placement
check_placement -verbose
set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
read_sdc $::env(SLICE_SDC)
estimate_parasitics -placement
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Hang a pair again if repair moved its registers out of the window
# Repair and legalization shift the registers' clock by up to a few
# picoseconds, so a pair near an edge of the window is moved once more and
# its hold repaired.
set moved 0
dict for {half macros} $pairs {
  set outside 0
  foreach macro $macros {
    set early [lindex [macro_lead $macro] 0]
    if {$early < $::early_min || $early > $::early_max} {
      set outside 1
    }
  }
  if {$outside} {
    puts "Clock tree: half $half left the window in repair, hanging it again"
    hang_pair [dict get $buffers $half] $macros
    incr moved
  }
}
if {$moved} {
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
  detailed_placement
  check_placement -verbose
  estimate_parasitics -placement
}

# Check the macro clocks
dict for {half macros} $pairs {
  foreach macro $macros {
    lassign [macro_lead $macro] early arrival registers
    if {$early < $::early_min || $early > $::early_max} {
      utl::warn FLW 912 "Macro [$macro getName] is clocked [format %.1f $early] ps ahead, outside $::early_min to $::early_max ps."
    }
    puts "Clock tree: [$macro getName] at [format %.1f $arrival] ps,\
      [format %.1f $early] ps ahead of its registers at [format %.1f $registers] ps"
  }
}

# Report the register skew
# report_clock_skew pairs a register with the clock pin of a clock gate,
# which the tree builder hangs near the root, so its figure is the gate's
# lead and no skew.  This one leaves out the gates and the macros, as
# sign-off does.
dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
  foreach corner {slow fast} {
    set times {}
    dict for {pin corners} $pins {
      lappend times [expr {[dict get $corners $corner] * 1e12}]
    }
    set early [tcl::mathfunc::min {*}$times]
    set late [tcl::mathfunc::max {*}$times]
    puts [format "Clock tree: %s at the %s corner reaches %d registers from %.1f to %.1f ps, skew %.1f ps" \
      $clock $corner [llength $times] $early $late [expr {$late - $early}]]
  }
}
report_worst_slack -max
report_worst_slack -min
