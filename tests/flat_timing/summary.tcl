# Flat timing summary table

lassign $argv out table limit
set runs [lrange $argv 3 end]
if {$out eq "" || $table eq "" || ![llength $runs]} {
  puts "flat_timing: FAIL, usage: summary.tcl OUT TABLE LIMIT RUN..."
  exit 1
}
set failed 0
set development 0
set rows {}
set worst {}
set verdicts {}

# Read each run's summary
# A run without a summary, or with a line that is not understood, fails.
foreach run $runs {
  set file $out/$run.summary
  if {![file exists $file]} {
    puts "flat_timing: FAIL, $run left no summary (see $out/$run.log)"
    lappend verdicts [format "%-12s %-5s no result, see %s" $run FAIL $out/$run.log]
    incr failed
    continue
  }
  set channel [open $file]
  set lines [split [string trim [read $channel]] "\n"]
  close $channel
  set verdict ""
  foreach line $lines {
    if {[regexp {^clock (\S+) (\S+) (\S+) (setup|hold) (-?[0-9.]+) (-?[0-9.]+) (\d+) (\d+)$} $line \
        -> mode corner clock check wns tns failing count]} {
      dict set rows [list $mode $corner $clock] $check [list $wns $tns $failing $count]
    } elseif {[regexp {^worst (\S+) (\S+) (setup|hold) (-?[0-9.]+) (\S+) (\S+) (\S+)$} $line \
        -> mode corner check slack clock start end]} {
      lappend worst [format "%-6s %-5s %-6s %8.1f %-9s %s -> %s" $mode $corner $check $slack $clock $start $end]
    } elseif {[regexp {^inputs development ([01])$} $line -> flag]} {
      set development [expr {$development || $flag}]
    } elseif {[regexp {^verdict (\S+) (\S+) (PASS|FAIL) (\d+) (\d+)$} $line -> mode corner verdict seconds faults]} {
      lappend verdicts [format "%-12s %-5s %d faults, %d s" $run $verdict $faults $seconds]
    } else {
      puts "flat_timing: FAIL, $file has a line that is not understood: $line"
      incr failed
    }
  }
  if {$verdict ne "PASS"} {
    incr failed
  }
}

# Write the table
set text {}
lappend text "Flat timing of lautoka_vsa (ps), failing below a slack of -$limit ps"
if {$development} {
  lappend text "DEVELOPMENT RUN: the top comes from a placed database, not from the routed top"
}
lappend text ""
lappend text [format "%-6s %-6s %-9s %10s %10s %10s %10s" mode corner clock "setup WNS" "setup TNS" "hold WNS" "hold TNS"]
dict for {key checks} $rows {
  set cells {}
  foreach check {setup hold} {
    if {[dict exists $checks $check]} {
      lassign [dict get $checks $check] wns tns
      lappend cells $wns $tns
    } else {
      lappend cells - -
    }
  }
  lappend text [format "%-6s %-6s %-9s %10s %10s %10s %10s" {*}$key {*}$cells]
}
lappend text ""
lappend text "Worst paths"
lappend text {*}$worst
lappend text ""
lappend text "Runs"
lappend text {*}$verdicts
lappend text ""
lappend text [expr {$failed ? "FAIL" : "PASS"}]
set channel [open $table w]
puts $channel [join $text "\n"]
close $channel
puts [join $text "\n"]
puts "flat_timing: table in $table"
exit [expr {$failed ? 1 : 0}]
