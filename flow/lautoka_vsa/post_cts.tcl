# Top branches against the partitions

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Read the partitions' insertion delay from their slow view
set view [open $::env(SLICE_LIB_SLOW)]
set text [read $view]
close $view
set insertion {}
foreach side {min max} {
  set start [string first "${side}_clock_tree_path" $text]
  if {$start < 0 || ![regexp -start $start {values\s*\(\s*"\s*([-0-9.eE+]+)} $text -> value]} {
    error "$::env(SLICE_LIB_SLOW) gives no $side clock tree path"
  }
  lappend insertion $value
}
set insertion_delay [expr {([lindex $insertion 0] + [lindex $insertion 1]) / 2.0}]
puts [format "Balance: partition insertion delay %.1f ps" $insertion_delay]

# Mean late arrival over a list of pins
proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}

# Find the trunk buffers whose names start with a pattern
proc trunk_buffers {pattern} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp "^clk_main_${pattern}\\d+$" [$inst getName]]} {
      lappend names [$inst getName]
    }
  }
  return $names
}

# Find the top's registers that trade data with the partitions
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set partition_cells [get_cells {u_slice*}]
set partition_outputs [get_pins -of_objects $partition_cells -filter "direction == output"]
set partition_inputs [get_pins -of_objects $partition_cells -filter "direction == input"]
set neighbours {}
foreach cell [concat [get_fanout -from $partition_outputs -flat -endpoints_only -only_cells] \
  [get_fanin -to $partition_inputs -flat -startpoints_only -only_cells]] {
  dict set neighbours [get_full_name $cell] 1
}

# Sort their clock pins into the quarters that the trunk feeds
set partition_south [[[$block findInst u_slice0] getBBox] yMax]
set partition_north [[[$block findInst u_slice4] getBBox] yMin]
set channel_y [expr {($partition_south + $partition_north) / 2}]
set die_centre [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2}]
set quarter_pins {}
foreach pin [all_registers -clock clk_main -clock_pins] {
  set cell [get_cells -of_objects $pin]
  set inst [sta::sta_to_db_inst $cell]
  if {![dict exists $neighbours [get_full_name $cell]] || [[$inst getMaster] isBlock]} {
    continue
  }
  lassign [$inst getLocation] x y
  dict lappend quarter_pins [expr {$x < $die_centre ? "west" : "east"}]_[expr {$y < $channel_y ? "south" : "north"}] $pin
}
set groups [dict create partitions [list [get_pins {u_slice*/clk_main}] $insertion_delay [trunk_buffers column\\d]]]
dict for {quarter pins} $quarter_pins {
  dict set groups $quarter [list $pins 0.0 [trunk_buffers $quarter]]
}

# Bring every group to the latest one
# A chain of small buffers ahead of a group's trunk buffers delays it. The partitions count with
# their insertion delay, so that a chain hop between the top and a partition sees little skew.
set target 0.0
dict for {name group} $groups {
  lassign $group pins offset
  set target [expr {max($target, [mean_arrival $pins] + $offset)}]
}
dict for {name group} $groups {
  lassign $group pins offset roots
  set before [expr {[mean_arrival $pins] + $offset}]
  set added 0
  set arrival $before
  while {$added < 40} {
    set step [expr {$added ? ($arrival - $before) / $added : 20.0}]
    if {$target - $arrival < $step / 2} {
      break
    }
    foreach root $roots {
      set inst [$block findInst $root]
      lassign [$inst getLocation] x y
      set net [[[$inst findITerm A] getNet] getName]
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net $net -load_pins [get_pins $root/A] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name ${root}_delay -net_name ${root}_delay
    }
    estimate_parasitics -placement
    incr added
    set arrival [expr {[mean_arrival $pins] + $offset}]
  }
  puts [format "Balance: %s (%d pins) at %.1f ps, %.1f ps after %d delay buffers, target %.1f ps" \
    $name [llength $pins] $before $arrival $added $target]
}
detailed_placement

# Time the ports against the built tree
set ::clock_tree_built 1
source $::env(TOP_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair setup and hold
repair_timing_helper
detailed_placement
check_placement -verbose
