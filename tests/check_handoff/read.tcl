# Hand-off netlist, parasitics and constraints of one level and mode

proc say {message} {
  puts "check_handoff: read: $message"
  flush stdout
}
foreach name {DESIGN LIBS NETLIST SPEF SDC LOG} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    say "FAIL, $name is not set"
    exit 1
  }
}
foreach file [concat $::env(LIBS) $::env(NETLIST) $::env(SPEF) $::env(SDC)] {
  if {![file readable $file]} {
    say "FAIL, $file does not exist"
    exit 1
  }
}
set design $::env(DESIGN)
set log $::env(LOG)
suppress_msg 1212

proc file_text {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  return $text
}

# Run one step with its messages in the log, failing on an error or warning
proc step {label script {ignore {}}} {
  sta::redirect_file_begin $::log.$label
  set failed [catch {uplevel #0 $script} message]
  sta::redirect_file_end
  if {$failed} {
    say "FAIL, $::design $label: $message"
    exit 1
  }
  set warnings {}
  foreach line [regexp -all -inline -line {^Warning.*$} [file_text $::log.$label]] {
    if {$ignore eq "" || ![regexp $ignore $line]} {
      lappend warnings $line
    }
  }
  if {[llength $warnings]} {
    say "FAIL, $::design $label gave [llength $warnings] warnings, first: [lindex $warnings 0]"
    exit 1
  }
}

# Read the libraries and the netlist
say "$design: reading [llength $::env(LIBS)] libraries and $::env(NETLIST)"
step libraries {
  foreach lib $::env(LIBS) {
    read_liberty $lib
  }
}
step netlist {
  read_verilog $::env(NETLIST)
  if {![link_design $::design]} {
    error "$::design does not link"
  }
}
say "$design: [llength [get_cells *]] instances, [llength [get_ports *]] ports"

# Read the parasitics and check the annotation
say "$design: reading $::env(SPEF)"
step parasitics {
  read_spef $::env(SPEF)
}
with_output_to_variable text { report_parasitic_annotation }
if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated] ||
    ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
  say "FAIL, $design annotation report not understood: [string trim $text]"
  exit 1
}
say "$design: $unannotated unannotated and $partial partly annotated drivers"

# Read the constraints
# Only names that match nothing count as faults here; the port budgets are
# the sign-off's to judge.
say "$design: reading $::env(SDC)"
set ::clock_tree_built 1
step constraints {
  source $::env(SDC)
} {^Warning: .*(No common period|no clock).*}
set_propagated_clock [all_clocks]
set slack [sta::worst_slack_cmd max]
say [format "%s: %d clocks, worst setup slack %.1f ps" $design [llength [all_clocks]] [sta::time_sta_ui $slack]]
say "$design: PASS"
