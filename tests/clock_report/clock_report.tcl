# Clock tree report across the hierarchy

set tool clock_report
set title "Clock tree report"
source [file join [file dirname [info script]] .. flat_timing read_design.tcl]
set table_file [setting CLOCK_TABLE]
lassign [setting CLOCK_LEAD_WINDOW "30 40"] lead_min lead_max
set clock_name clk_main

# Take the derates off
# Insertion delay and skew are the tree's own figures, so no OCV is applied.
unset_timing_derate

# Arrival of the rising clock edge at a pin
proc arrival {pin} {
  set value [get_property $pin arrival_max_rise]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    return ""
  }
  return $value
}

# Sort the clock pins by level
# SRAM macros are kept apart from the registers.
say "$run: collecting the clock pins of $clock_name"
set memory {}
set unclocked {}
set top_pins {}
set sinks {}
set macro_pins {}
foreach pin [all_registers -clock $clock_name -clock_pins] {
  set name [get_full_name $pin]
  set cell [get_cells -of_objects $pin]
  set master [get_property $cell ref_name]
  if {![dict exists $memory $master]} {
    dict set memory $master [expr {[get_property [get_lib_cells -of_objects $cell] is_memory] == 1}]
  }
  set kind [expr {[dict get $memory $master] ? "macros" : "registers"}]
  set scope top
  regexp {^(u_slice[0-7])/} $name -> scope
  set time [arrival $pin]
  if {$time eq ""} {
    lappend unclocked $name
    continue
  }
  dict lappend sinks $scope,$kind $time
  if {$kind eq "macros"} {
    dict lappend macro_pins $scope $pin
  } elseif {$scope eq "top"} {
    lappend top_pins [list $time $name]
  }
}
if {[llength $unclocked]} {
  fault "[llength $unclocked] clock pins have no arrival of $clock_name, first ones: [lrange $unclocked 0 4]"
}

# Find where the clock enters each partition
# The partition's clock port is no timing node in a flat netlist, so the
# earliest arrival among the cell pins on its net inside stands for it.
set clock_entry {}
foreach partition $partitions {
  set times {}
  foreach pin [get_pins -quiet -of_objects [get_nets -quiet $partition/$clock_name] -filter "direction == input"] {
    if {[get_property $pin is_hierarchical]} {
      continue
    }
    set time [arrival $pin]
    if {$time ne ""} {
      lappend times $time
    }
  }
  if {![llength $times]} {
    fault "no arrival on the clock net inside $partition"
    continue
  }
  dict set clock_entry $partition [tcl::mathfunc::min {*}$times]
}

# Find the top's registers that trade data with the partitions
# These are the ones that the top's branches balance against the partitions.
set boundary_inputs [get_pins -quiet u_slice*/* -filter "direction == input"]
set boundary_outputs [get_pins -quiet u_slice*/* -filter "direction == output"]
set neighbours {}
foreach cell [concat [get_fanin -to $boundary_inputs -flat -startpoints_only -only_cells] \
    [get_fanout -from $boundary_outputs -flat -endpoints_only -only_cells]] {
  if {![regexp {^u_slice[0-7]/} [get_full_name $cell]]} {
    dict set neighbours [get_full_name $cell] 1
  }
}
set neighbour_times {}
foreach pin_entry $top_pins {
  lassign $pin_entry time name
  if {[dict exists $neighbours [file dirname $name]]} {
    lappend neighbour_times $time
  }
}

# Sum up a list of arrivals, less an offset
proc figures {times {offset 0.0}} {
  if {![llength $times]} {
    return [format "%6s %7s %7s %7s %7s" 0 - - - -]
  }
  set times [lmap time $times {expr {$time - $offset}}]
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  return [format "%6d %7.1f %7.1f %7.1f %7.1f" [llength $times] $low $high $mean [expr {$high - $low}]]
}

# Format one row of registers and macros
proc row {label registers macros {offset 0.0}} {
  set macro_figures [lrange [figures $macros $offset] 0 3]
  return [format "%-28s %s   %6s %7s %7s %7s" $label [figures $registers $offset] {*}$macro_figures]
}

# Arrivals of one level and kind
proc level_times {scope kind} {
  if {[dict exists $::sinks $scope,$kind]} {
    return [dict get $::sinks $scope,$kind]
  }
  return {}
}

# Write the table
set lines {}
lappend lines "Clock tree of $clock_name, $corner corner, propagated, no derates (ps)"
if {$development} {
  lappend lines "DEVELOPMENT RUN, not the routed levels"
}
lappend lines "Top: $top_netlist, [expr {$top_spef eq "" ? "no parasitics" : $top_spef}]"
lappend lines "Slice: $slice_netlist, $slice_spef"
lappend lines "Skew is the latest less the earliest arrival among registers."
lappend lines ""
set header [format "%-28s %6s %7s %7s %7s %7s   %6s %7s %7s %7s" "" registers min max mean skew macros min max mean]
lappend lines "Per level, each from its own clock pin"
lappend lines $header
lappend lines [row "lautoka_vsa (top registers)" [level_times top registers] [level_times top macros]]
lappend lines [row "  on partition paths" $neighbour_times {}]
lappend lines [row "  partition clock entries" [dict values $clock_entry] {}]
foreach partition $partitions {
  if {[dict exists $clock_entry $partition]} {
    lappend lines [row "$partition (vsa_slice)" [level_times $partition registers] [level_times $partition macros] \
      [dict get $clock_entry $partition]]
  }
}
set ranked [lsort -real -index 0 $top_pins]
foreach {label entries} [list earliest [lrange $ranked 0 2] latest [lrange $ranked end-2 end]] {
  foreach pin_entry $entries {
    lappend lines [format "  %-8s %7.1f  %s" $label {*}$pin_entry]
  }
}
lappend lines ""
lappend lines "Flat, from the clk_main port of lautoka_vsa"
lappend lines $header
set all_registers [level_times top registers]
set all_macros [level_times top macros]
foreach partition $partitions {
  lappend lines [row $partition [level_times $partition registers] [level_times $partition macros]]
  lappend all_registers {*}[level_times $partition registers]
  lappend all_macros {*}[level_times $partition macros]
}
lappend lines [row "flat (top and partitions)" $all_registers $all_macros]
if {![llength $all_registers]} {
  fault "no register is clocked by $clock_name"
}

# Measure each macro's lead over the registers that drive it
# The macros are clocked ahead of the registers on their inputs, so that
# most of their hold time turns into setup room on those paths.
lappend lines ""
lappend lines "Macro clock lead over the registers that drive the macro, wanted $lead_min to $lead_max ps"
lappend lines [format "%-10s %-30s %7s %6s %7s %7s %7s %7s  %s" partition macro clock drivers min max mean lead ""]
set outside 0
foreach partition $partitions {
  if {![dict exists $macro_pins $partition]} {
    fault "$partition has no macro clocked by $clock_name"
    continue
  }
  foreach pin [dict get $macro_pins $partition] {
    set macro [get_cells -of_objects $pin]
    set inputs [get_pins -of_objects $macro -filter "direction == input"]
    set drivers {}
    foreach cell [get_fanin -to $inputs -flat -startpoints_only -only_cells] {
      if {[dict exists $memory [get_property $cell ref_name]] && [dict get $memory [get_property $cell ref_name]]} {
        continue
      }
      # Skip the macro's own clock gate, whose clock pin is on the macro's branch
      if {[string match ICG* [get_property $cell ref_name]]} {
        continue
      }
      foreach clock_pin [get_pins -quiet -of_objects $cell -filter "is_register_clock == 1"] {
        set time [arrival $clock_pin]
        if {$time ne ""} {
          lappend drivers $time
        }
      }
    }
    set name [string range [get_full_name $macro] [string length $partition/] end]
    set time [arrival $pin]
    if {![llength $drivers]} {
      fault "no register drives [get_full_name $macro]"
      continue
    }
    set mean [expr {[tcl::mathop::+ {*}$drivers] / [llength $drivers]}]
    set lead [expr {$mean - $time}]
    set verdict ""
    if {$lead < $lead_min || $lead > $lead_max} {
      set verdict outside
      incr outside
    }
    lappend lines [format "%-10s %-30s %7.1f %6d %7.1f %7.1f %7.1f %7.1f  %s" $partition $name $time [llength $drivers] \
      [tcl::mathfunc::min {*}$drivers] [tcl::mathfunc::max {*}$drivers] $mean $lead $verdict]
  }
}
if {$outside} {
  fault "$outside macro clock pins lead their registers by less than $lead_min or more than $lead_max ps"
}

# Record the verdict
set seconds [expr {[clock seconds] - $started}]
lappend lines ""
if {[llength $failures]} {
  lappend lines "FAIL"
  foreach message $failures {
    lappend lines "  $message"
  }
} else {
  lappend lines PASS
}
set channel [open $table_file w]
puts $channel [join $lines "\n"]
close $channel
write [join $lines "\n"]
close $report
puts [join $lines "\n"]
say "$run: table in $table_file, $seconds s"
if {[llength $failures]} {
  say "$run: FAIL, [llength $failures] faults"
  exit 1
}
say "$run: PASS"
exit 0
