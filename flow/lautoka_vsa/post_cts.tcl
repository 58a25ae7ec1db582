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

# Register clock pins below a net, through the tree's buffers and inverters
# With stop_at_gates set, the walk ends at clock gates, whose branches are groups of their own.
proc clock_sinks {net stop_at_gates} {
  set pins {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$inst getMaster] isBlock]} {
        continue
      }
      if {[string match ICG* $master]} {
        if {!$stop_at_gates} {
          lappend pending [[$inst findITerm GCLK] getNet]
        }
      } elseif {[regexp {^(BUF|CKINV|INV|HB)} $master]} {
        lappend pending [[$inst findITerm Y] getNet]
      } else {
        lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      }
    }
  }
  return $pins
}

# Hang registers from the tree's upper nets on leaf nets
# The tree builder can leave a register on a net of leaf buffers, at the far
# end of its wire and a stage ahead of its branch (run 15: 64.5 ps of clock
# slew at TT on one PPS store register).
source $::env(PROJECT_ROOT)/flow/common/clock_split.tcl
puts "Balance: [rehang_upper_registers] registers moved from upper tree nets to leaf nets"

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Group the clock sinks
# Partitions count with their insertion delay, so that a chain hop between the top and a partition
# sees little skew. Each quarter's free registers form one group and each clock gate's registers
# another, with the gate itself as the place to add delay.
set groups [dict create partitions [list [get_pins {u_slice*/clk_main}] $insertion_delay \
  [lmap name [trunk_buffers column\\d] { string cat $name /A }]]]
foreach quarter {west_south west_north east_south east_north west_channel east_channel} {
  foreach root [trunk_buffers $quarter] {
    set pins [clock_sinks [[[$block findInst $root] findITerm Y] getNet] 1]
    if {[llength $pins]} {
      dict set groups $root [list $pins 0.0 [list $root/A]]
    }
  }
  foreach root [trunk_buffers ${quarter}_gates] {
    set pending [list [[[$block findInst $root] findITerm Y] getNet]]
    while {[llength $pending]} {
      set pending [lassign $pending net]
      if {$net eq "NULL"} {
        continue
      }
      foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
          set pins [clock_sinks [[$inst findITerm GCLK] getNet] 0]
          if {[llength $pins]} {
            dict set groups [$inst getName] [list $pins 0.0 [list [$inst getName]/CLK]]
          }
        } elseif {[regexp {^(BUF|CKINV|INV|HB)} $master]} {
          lappend pending [[$inst findITerm Y] getNet]
        }
      }
    }
  }
}
puts "Balance: [dict size $groups] groups of clock sinks"

# Bring every group to the latest one
# A chain of small buffers ahead of a group's roots delays it. The first buffer measures the step,
# and the rest of the chain goes in at once.
set target 0.0
dict for {name group} $groups {
  lassign $group pins offset
  set target [expr {max($target, [mean_arrival $pins] + $offset)}]
}
set ::delay_count 0
proc delay_roots {name loads count} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  foreach load $loads {
    for {set k 0} {$k < $count} {incr k} {
      set pin [get_pins $load]
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      lassign [$inst getLocation] x y
      set net [get_full_name [get_nets -of_objects $pin]]
      regsub -all {[^A-Za-z0-9_]} $name _ label
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net $net -load_pins $pin \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name ${label}_delay -net_name ${label}_delay_net
      incr ::delay_count
    }
  }
}
dict for {name group} $groups {
  lassign $group pins offset loads
  set before [expr {[mean_arrival $pins] + $offset}]
  set arrival $before
  set added 0
  if {$target - $before > 10.0} {
    delay_roots $name $loads 1
    estimate_parasitics -placement
    set added 1
    set arrival [expr {[mean_arrival $pins] + $offset}]
    set step [expr {max($arrival - $before, 2.0)}]
    set more [expr {min(int(($target - $arrival) / $step + 0.5), 39)}]
    if {$more > 0} {
      delay_roots $name $loads $more
      estimate_parasitics -placement
      incr added $more
      set arrival [expr {[mean_arrival $pins] + $offset}]
    }
  }
  puts [format "Balance: %s (%d pins) at %.1f ps, %.1f ps after %d delay buffers, target %.1f ps" \
    $name [llength $pins] $before $arrival $added $target]
}
puts "Balance: $::delay_count delay buffers in all"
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
