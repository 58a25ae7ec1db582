# Physical stage of the functional ECO

set eco_dir [file dirname [file normalize [info script]]]
set started [clock seconds]

# Check the inputs
# The patched database is release 1.0's routed level after the logic
# change.  The release database is the routed state that the patch started
# from, and the nets whose pins changed are found by comparison with it.
foreach name {ECO_FUNC_SDC ECO_SHIFT_SDC ECO_SETUP_MARGIN_PS ECO_HOLD_MARGIN_PS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "ECO: $name is not set"
  }
}
set source_variant [expr {[info exists ::env(ECO_SOURCE_VARIANT)] ? $::env(ECO_SOURCE_VARIANT) : "base"}]
set release_odb [expr {[info exists ::env(ECO_BASE_ODB)] && $::env(ECO_BASE_ODB) ne ""
  ? $::env(ECO_BASE_ODB) : "$::env(RESULTS_DIR)/../$source_variant/6_final.odb"}]
set release_sdc [file rootname $release_odb].sdc
set patched $::env(RESULTS_DIR)/6_0_patched.odb
foreach file [list $patched $release_odb $release_sdc $::env(ECO_FUNC_SDC) $::env(ECO_SHIFT_SDC)] {
  if {![file exists $file]} {
    error "ECO: $file is missing"
  }
}
set rounds [expr {[info exists ::env(ECO_ROUNDS)] ? $::env(ECO_ROUNDS) : 2}]
set work $::env(OBJECTS_DIR)/eco_physical
file mkdir $work
set ::env(ECO_FACTS) $work/facts.txt
close [open $::env(ECO_FACTS) w]
puts "ECO: physical stage of $patched against $release_odb"

# Run each step in a session of its own
# Extraction must not share a session with the router, and this OpenROAD
# times one sign-off mode a session.  Each step has its own log, and its
# lines that begin with ECO, and its errors, are shown here as well.  The
# step's settings (ECO_STEP_*) are those that it is given, none left from
# an earlier step.
proc run_step {step script args} {
  set log $::env(LOG_DIR)/6_0_physical_$step.log
  puts "ECO: step $step, log [file tail $log]"
  set ::env(ECO_STEP) $step
  foreach name [array names ::env ECO_STEP_*] {
    unset ::env($name)
  }
  foreach {name value} $args {
    set ::env($name) $value
  }
  set step_started [clock seconds]
  set command [list $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads $::env(NUM_CORES) \
    $::eco_dir/$script]
  set channel [open |[concat $command [list 2>@1]] r]
  set out [open $log w]
  fconfigure $out -buffering line
  while {[gets $channel line] >= 0} {
    puts $out $line
    if {[regexp {^(ECO:|\[ERROR|Error)} $line]} {
      puts $line
    }
  }
  close $out
  if {[catch {close $channel}]} {
    error "ECO: step $step failed, see $log"
  }
  set seconds [expr {[clock seconds] - $step_started}]
  puts "ECO: step $step done in $seconds s"
  set facts [open $::env(ECO_FACTS) a]
  puts $facts [list stage time $step $seconds]
  close $facts
}

# Run a route step, again where the router stops at a pin without access
# Each DRT-1231 adds its pin to the step's list, whose nets the next
# attempt routes again, up to ECO_ACCESS_ATTEMPTS attempts.  The failed
# attempt's log is kept beside the step's.
proc route_step {step args} {
  set pins $::work/${step}_access.pins
  close [open $pins w]
  set attempts [expr {[info exists ::env(ECO_ACCESS_ATTEMPTS)] ? $::env(ECO_ACCESS_ATTEMPTS) : 6}]
  for {set attempt 1} {1} {incr attempt} {
    if {![catch {run_step $step physical_route.tcl {*}$args ECO_ACCESS_PINS $pins} message]} {
      return
    }
    set log $::env(LOG_DIR)/6_0_physical_$step.log
    file copy -force $log $::env(LOG_DIR)/6_0_physical_${step}_attempt$attempt.log
    set in [open $log]
    set found [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} [read $in]]
    close $in
    if {![llength $found] || $attempt >= $attempts} {
      error $message
    }
    set out [open $pins a]
    foreach {match pin} $found {
      puts $out $pin
      puts "ECO: $step attempt $attempt stopped with DRT-1231 at $pin"
      set facts [open $::env(ECO_FACTS) a]
      puts $facts [list $step access_retry $attempt $pin]
      close $facts
    }
    close $out
  }
}

proc timing_step {step mode repair label odb output} {
  set sdc [expr {$mode eq "func" ? $::env(ECO_FUNC_SDC) : $::env(ECO_SHIFT_SDC)}]
  run_step $step physical_timing.tcl ECO_STEP_MODE $mode ECO_STEP_SDC $sdc \
    ECO_STEP_REPAIR $repair ECO_STEP_LABEL $label ECO_STEP_ODB $odb \
    ECO_STEP_SPEF $::spef ECO_STEP_STATE $::work/extracted.state ECO_STEP_OUTPUT $output
}

# Write the nets of the router's markers that the release did not have
# The router's check runs in a session of its own, on the database as
# written, so that it judges the routing as sign-off reads it.  A marker is
# new where its rule, layer and box are not in the release's check.
proc read_markers {file} {
  set markers [dict create]
  set in [open $file]
  set kind ""
  set nets {}
  while {[gets $in line] >= 0} {
    if {[regexp {violation type: (.*)$} $line -> kind]} {
      set nets {}
    } elseif {[regexp {srcs:(.*)$} $line -> sources]} {
      set nets [lmap source $sources {regsub {^net:} $source {}}]
    } elseif {[regexp {bbox = (.*) on Layer (\S+)} $line -> box layer]} {
      dict set markers [list $kind $layer $box] $nets
    }
  }
  close $in
  return $markers
}

proc new_marker_nets {release check out} {
  set before [read_markers $release]
  set nets [dict create]
  set count 0
  dict for {key names} [read_markers $check] {
    if {![dict exists $before $key]} {
      incr count
      foreach name $names {
        dict set nets $name 1
      }
    }
  }
  set channel [open $out w]
  puts $channel [join [dict keys $nets] \n]
  close $channel
  return $count
}

proc read_facts {} {
  set facts {}
  set in [open $::env(ECO_FACTS)]
  while {[gets $in line] >= 0} {
    lappend facts $line
  }
  close $in
  return $facts
}

# Note the routed state of the release
run_step release physical_state.tcl ECO_STEP_ODB $release_odb ECO_STEP_STATE $work/routed.state \
  ECO_STEP_SPEF "" ECO_STEP_CHECK $work/release_check.rpt
set ::env(ECO_ROUTED_STATE) $work/route_out.state

# Place the new cells
set placed $::env(RESULTS_DIR)/6_0_1_place.odb
run_step place physical_place.tcl ECO_STEP_ODB $patched ECO_STEP_OUTPUT $placed

# Extract the placed database
# Its old nets keep the release's wires.  The timing sessions estimate the
# nets of the new cells and the nets whose pins changed.
set spef $::env(RESULTS_DIR)/6_0_1_place.spef
run_step extract_place physical_state.tcl ECO_STEP_ODB $placed ECO_STEP_STATE $work/extracted.state \
  ECO_STEP_SPEF $spef

# Time shift mode ahead of any repair
timing_step shift_before shift none before $placed ""

# Repair, route and check
# A round repairs functional mode (slew, capacitance, setup and hold), then
# hold in shift mode, routes the changed nets, extracts the result and times
# both modes on it.  Another round follows while a slack is below its margin
# or a slew or capacitance limit is broken, up to ECO_ROUNDS rounds, and
# ends the stage early where its repair changes nothing.
set current $placed
set output $::env(RESULTS_DIR)/6_1_fill.odb
for {set round 1} {$round <= $rounds} {incr round} {
  set label [expr {$round == 1 ? "before" : "round$round"}]
  set number [expr {$round + 1}]
  set repaired $::env(RESULTS_DIR)/6_0_${number}_func.odb
  set shift_repaired $::env(RESULTS_DIR)/6_0_${number}_shift.odb
  timing_step func_$round func all $label $current $repaired
  timing_step shift_$round shift hold round$round $repaired $shift_repaired

  # Stop where a later round repairs nothing
  set changes 0
  foreach fact [read_facts] {
    lassign $fact step kind
    if {$kind eq "repair" && $step in [list func_$round shift_$round]} {
      incr changes [expr {[lindex $fact 4] + [lindex $fact 5] + [lindex $fact 6]}]
    }
  }
  if {$round > 1 && !$changes} {
    puts "ECO: round $round repairs nothing, so the violations of round [expr {$round - 1}] stay"
    break
  }

  # Route the changed nets
  # Where the router's check finds markers that the release did not have,
  # their nets are routed again, up to ECO_CLEANUP_PASSES more times, and
  # the check repeated.  The first pass routes on the ECO's layers with the
  # nets that reach above them held.  The later passes give those nets back
  # to the router too, up to the level's top routing layer, so that it sees
  # their corners: held, they left corner-spacing markers on M3 in the
  # trials of run 22.  Their wiring above the ECO's layers must come out as
  # it went in.
  route_step route_$round ECO_STEP_ODB $shift_repaired \
    ECO_STEP_STATE $work/routed.state ECO_STEP_OUTPUT $output ECO_CLEANUP_NETS ""
  set passes [expr {[info exists ::env(ECO_CLEANUP_PASSES)] ? $::env(ECO_CLEANUP_PASSES) : 2}]
  for {set pass 1} {1} {incr pass} {
    set check $::env(REPORTS_DIR)/6_0_physical_check_${round}_$pass.rpt
    run_step check_${round}_$pass physical_state.tcl ECO_STEP_ODB $output ECO_STEP_STATE $work/check.state \
      ECO_STEP_SPEF "" ECO_STEP_CHECK $check
    set cleanup $work/cleanup_${round}_$pass.nets
    set count [new_marker_nets $work/release_check.rpt $check $cleanup]
    puts "ECO: router check after pass $pass of round $round: $count markers that the release did not have"
    set facts [open $::env(ECO_FACTS) a]
    puts $facts [list check_$round check_markers $pass $count]
    close $facts
    if {!$count || $pass > $passes} {
      break
    }
    route_step route_${round}_cleanup$pass ECO_STEP_ODB $output \
      ECO_STEP_STATE $work/route_out.state ECO_STEP_OUTPUT $output ECO_CLEANUP_NETS $cleanup \
      ECO_STEP_DETAIL_TOP $::env(MAX_ROUTING_LAYER)
  }

  # Extract the routed result
  set spef $::env(RESULTS_DIR)/6_0_${number}_route.spef
  run_step extract_$round physical_state.tcl ECO_STEP_ODB $output ECO_STEP_STATE $work/extracted.state \
    ECO_STEP_SPEF $spef
  file copy -force $work/extracted.state $work/routed.state
  set current $output

  # Check both modes
  timing_step func_check_$round func none after$round $output ""
  timing_step shift_check_$round shift none after$round $output ""
  set clean 1
  foreach fact [read_facts] {
    lassign $fact step kind label
    if {$label ne "after$round"} {
      continue
    }
    if {$kind eq "slack"} {
      lassign $fact step kind label mode corner setup hold
      if {$setup < $::env(ECO_SETUP_MARGIN_PS) || $hold < $::env(ECO_HOLD_MARGIN_PS)} {
        set clean 0
      }
    } elseif {$kind eq "violations"} {
      lassign $fact step kind label mode slew capacitance
      if {$slew > 0 || $capacitance > 0} {
        set clean 0
      }
    }
  }
  if {$clean} {
    break
  }
  puts "ECO: round $round leaves a slack below its margin or a limit broken"
}
file copy -force $release_sdc $::env(RESULTS_DIR)/6_1_fill.sdc

# Write the summary
set facts [read_facts]
set summary [open $::env(REPORTS_DIR)/6_0_physical.txt w]
puts $summary "Physical ECO of $::env(DESIGN_NAME), variant $::env(FLOW_VARIANT)"
puts $summary "Input [file tail $patched], release [file normalize $release_odb]"
puts $summary "Margins: setup $::env(ECO_SETUP_MARGIN_PS) ps, hold $::env(ECO_HOLD_MARGIN_PS) ps"
puts $summary ""
foreach fact $facts {
  switch [lindex $fact 1] {
    placed {
      lassign $fact step kind count largest
      puts $summary [format "Cells placed: %d (legalization moved them %.2f um at most)" $count $largest]
    }
    repair {
      lassign $fact step kind label mode added resized removed masters
      puts $summary "Repair in $step: $added cells added, $resized resized, $removed removed ($masters)"
    }
    rerouted {
      lassign $fact step kind count dangling
      puts $summary "Nets routed again in $step: $count, and $dangling nets left with one pin unrouted"
    }
    access_retry {
      puts $summary "Route step [lindex $fact 0], attempt [lindex $fact 2], stopped with DRT-1231 at pin [lindex $fact 3]; its net is routed again"
    }
    rerouted_by_repair {
      puts $summary "Routed nets outside the open set that the router's repair routed again in [lindex $fact 0]: [lindex $fact 3]"
    }
    held_through_route {
      puts $summary "Nets held as special wiring through detailed route in [lindex $fact 0] (clock nets with a non-default rule, and nets with wiring or guides above the router's top layer): [lindex $fact 3]"
    }
    rerouted_near {
      puts $summary "Nets near changed cells routed again in [lindex $fact 0]: [lindex $fact 2]"
    }
    check_markers {
      puts $summary "Router check after pass [lindex $fact 2] of [lindex $fact 0]: [lindex $fact 3] markers that the release did not have"
    }
    upper_changed {
      puts $summary "Nets whose wiring above $::env(ECO_TOP_LAYER) the route step [lindex $fact 0] changed: [lindex $fact 3]"
    }
    clock_spacing {
      puts $summary "Gaps under the clock rule's spacing on M1 and M2 after [lindex $fact 0]: [lindex $fact 3]"
    }
    markers_left {
      puts $summary "Router markers left after pass [lindex $fact 2]: [lindex $fact 3]"
    }
    markers {
      lassign $fact step kind pass markers seconds
      puts $summary "Router markers after each iteration, pass $pass ($seconds s): $markers"
    }
  }
}
puts $summary ""
puts $summary "Worst slack (ps) per mode and corner.  Labels: before is the placed patch ahead of\
  repair, roundN the start of repair round N, a label with _repaired the estimate after that\
  repair, and afterN the routed and extracted result of round N."
puts $summary [format "%-16s %-6s %-6s %10s %10s" label mode corner setup hold]
foreach fact $facts {
  if {[lindex $fact 1] eq "slack"} {
    lassign $fact step kind label mode corner setup hold
    puts $summary [format "%-16s %-6s %-6s %10.1f %10.1f" $label $mode $corner $setup $hold]
  }
}
puts $summary ""
puts $summary [format "%-16s %-6s %6s %12s" label mode slew capacitance]
foreach fact $facts {
  if {[lindex $fact 1] eq "violations"} {
    lassign $fact step kind label mode slew capacitance
    puts $summary [format "%-16s %-6s %6d %12d" $label $mode $slew $capacitance]
  }
}
puts $summary ""
puts $summary "Step times (s)"
foreach fact $facts {
  if {[lindex $fact 1] eq "time"} {
    lassign $fact step kind name seconds
    puts $summary [format "  %-36s %6d" [expr {$step eq "stage" ? $name : "$step: $name"}] $seconds]
  }
}
puts $summary [format "  %-36s %6d" total [expr {[clock seconds] - $started}]]
close $summary
puts "ECO: summary in $::env(REPORTS_DIR)/6_0_physical.txt"
puts "ECO: physical stage done in [expr {[clock seconds] - $started}] s"
