# Flat timing across the hierarchy

set tool flat_timing
set title "Flat timing"
source [file join [file dirname [info script]] read_design.tcl]
set limit [setting FLAT_SLACK_LIMIT 0]
set listed [setting FLAT_PATHS 10]
set summary [open $out/$run.summary.new w]
puts $summary "inputs development $development"

# Collect the worst path to every endpoint
# A path is counted under the clock that captures it, or that launches it
# where an output has only a delay limit.
proc clock_of {path} {
  foreach property {endpoint_clock startpoint_clock} {
    set clock [get_property $path $property]
    if {$clock ne "" && $clock ne "NULL"} {
      return [get_name $clock]
    }
  }
  return unclocked
}

set checks {setup max hold min}
foreach {check side} $checks {
  say "$run: timing $check"
  set ends($check) {}
  foreach path [find_timing_paths -path_delay $side -group_path_count 10000000 -endpoint_path_count 1 -sort_by_slack] {
    set slack [get_property $path slack]
    if {![string is double -strict $slack]} {
      fault "unreadable $check slack '$slack'"
      continue
    }
    lappend ends($check) [list $slack [clock_of $path] [get_full_name [get_property $path startpoint]] \
      [get_full_name [get_property $path endpoint]]]
  }
  if {![llength $ends($check)]} {
    fault "no $check endpoint is constrained"
  }
}

# Sum up each clock
write "Slack by clock (ps)"
write [format "%-10s %-6s %10s %10s %9s %10s" clock check WNS TNS failing endpoints]
set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
foreach {check side} $checks {
  foreach clock [concat $clocks unclocked] {
    set worst ""
    set total 0.0
    set failing 0
    set count 0
    foreach end $ends($check) {
      lassign $end slack owner
      if {$owner ne $clock} {
        continue
      }
      incr count
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
      if {$slack < 0} {
        set total [expr {$total + $slack}]
        incr failing
      }
    }
    if {!$count} {
      if {$clock ne "unclocked"} {
        fault "$clock has no $check endpoint"
      }
      continue
    }
    write [format "%-10s %-6s %10.1f %10.1f %9d %10d" $clock $check $worst $total $failing $count]
    puts $summary [format "clock %s %s %s %s %.1f %.1f %d %d" $mode $corner $clock $check $worst $total $failing $count]
    if {$worst < -$limit} {
      fault [format "%s %s slack %.1f ps is below the limit of -%s ps" $clock $check $worst $limit]
    }
  }
}

# List the worst paths
foreach {check side} $checks {
  write ""
  write "Worst $check paths (ps)"
  write [format "%9s %-9s %s" slack clock "startpoint -> endpoint"]
  foreach end [lrange [lsort -real -index 0 $ends($check)] 0 [expr {$listed - 1}]] {
    lassign $end slack clock start finish
    write [format "%9.1f %-9s %s -> %s" $slack $clock $start $finish]
  }
  set worst [lindex [lsort -real -index 0 $ends($check)] 0]
  if {[llength $worst]} {
    lassign $worst slack clock start finish
    puts $summary [format "worst %s %s %s %.1f %s %s %s" $mode $corner $check $slack $clock $start $finish]
  }
}

# Report the worst path of each clock in full
foreach {check side} $checks {
  foreach clock $clocks {
    set first ""
    foreach end [lsort -real -index 0 $ends($check)] {
      if {[lindex $end 1] eq $clock} {
        set first $end
        break
      }
    }
    if {$first eq ""} {
      continue
    }
    write ""
    write "Worst $check path of $clock"
    set endpoint [lindex $first 3]
    set target [get_pins -quiet $endpoint]
    if {![llength $target]} {
      set target [get_ports -quiet $endpoint]
    }
    set command [list report_checks -path_delay $side -to $target -format full_clock_expanded -digits 1 \
      -fields {slew cap fanout}]
    set message [with_output_to_variable text $command]
    if {![regexp {slack \((MET|VIOLATED)\)} $text]} {
      fault "no path report for $endpoint: $message"
      continue
    }
    write $text
  }
}

# Check the clocks reach every register
# A register can keep a clock and lose its checks, when only the falling
# edge passes an unmended clock gate, so each register clock pin must see a
# rising clock edge as well.
with_output_to_variable text { check_setup -verbose -no_clock }
set unclocked 0
if {[string trim $text] ne "" && ![regexp {(\d+) unclocked register} $text -> unclocked]} {
  fault "check_setup gave an unread line: [lindex [split [string trim $text] \n] 0]"
}
set blind {}
foreach pin [all_registers -clock_pins] {
  set value [get_property $pin arrival_max_rise]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    lappend blind [get_full_name $pin]
  }
}
write ""
write "Register clock pins without a clock: $unclocked, without a rising clock edge: [llength $blind]"
if {$unclocked} {
  fault "$unclocked register clock pins see no clock"
  write $text
}
if {[llength $blind]} {
  fault "[llength $blind] register clock pins see no rising clock edge, first ones: [join [lrange $blind 0 2]]"
}

# Record the verdict
set seconds [expr {[clock seconds] - $started}]
if {[llength $failures]} {
  write ""
  write "FAIL"
  foreach message $failures {
    write "  $message"
  }
  puts $summary "verdict $mode $corner FAIL $seconds [llength $failures]"
} else {
  write ""
  write "PASS"
  puts $summary "verdict $mode $corner PASS $seconds 0"
}
close $report
close $summary
file rename -force $out/$run.summary.new $out/$run.summary
say "$run: report in $out/$run.rpt, $seconds s"
if {[llength $failures]} {
  say "$run: FAIL, [llength $failures] faults"
  exit 1
}
say "$run: PASS"
exit 0
