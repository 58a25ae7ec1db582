# Slice timing summary

set stage $::env(REPORT_STAGE)
set count [expr {[info exists ::env(REPORT_PATHS)] ? $::env(REPORT_PATHS) : 30}]

# Load the stage
source $::env(SCRIPTS_DIR)/load.tcl
load_design $stage.odb $stage.sdc
if {[string index $stage 0] >= 4} {
  set_propagated_clock [all_clocks]
}
estimate_parasitics -placement

# Report slack over both corners
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1

# Count the cells on a path
proc path_levels {path_end} {
  set cells {}
  set start [path_start $path_end]
  foreach pin [lrange [[$path_end path] pins] 0 [lsearch -exact [[$path_end path] pins] $start]] {
    set inst [$pin instance]
    if {$inst ne "NULL" && [lsearch -exact $cells [get_full_name $inst]] < 0} {
      lappend cells [get_full_name $inst]
    }
  }
  return [expr {max([llength $cells] - 2, 0)}]
}

# Find the pin a path starts from, past the clock network
proc path_start {path_end} {
  foreach pin [lreverse [[$path_end path] pins]] {
    set name [get_full_name $pin]
    if {$name ne "clk_main" && ([$pin is_top_level_port] || [regexp {/(CLK|clk)$} $name])} {
      return $pin
    }
  }
  return [lindex [[$path_end path] pins] end]
}

# Summarize a path as slack, levels, startpoint and endpoint
proc path_row {path_end} {
  return [list [sta::time_sta_ui [$path_end slack]] [path_levels $path_end] \
    [path_start $path_end] [$path_end pin]]
}

proc list_paths {title rows} {
  puts "Timing: $title"
  puts [format "%8s %6s  %-58s %s" slack levels startpoint endpoint]
  foreach row $rows {
    lassign $row slack levels start end
    puts [format "%8.1f %6d  %-58s %s" $slack $levels [get_full_name $start] [get_full_name $end]]
  }
}

# List the worst setup paths at the slow corner
# Paths into scan enable and scan data pins are listed apart, since the
# flow's constraints leave the test ports free and time shift at speed.
# A path is read out at once, because the next search frees it.
set functional {}
set test {}
foreach path_end [find_timing_paths -path_delay max -scenes slow -group_path_count 2000 \
    -endpoint_path_count 1 -sort_by_slack] {
  set row [path_row $path_end]
  if {[regexp {/(SE|SI)$} [get_full_name [lindex $row 3]]] || [regexp {^scan_} [get_full_name [lindex $row 2]]]} {
    lappend test $row
  } else {
    lappend functional $row
  }
}
set internal {}
foreach path_end [find_timing_paths -path_delay max -scenes slow -group_path_count 2000 \
    -endpoint_path_count 1 -sort_by_slack -from [all_registers] -to [all_registers]] {
  set row [path_row $path_end]
  if {![regexp {/(SE|SI)$} [get_full_name [lindex $row 3]]]} {
    lappend internal $row
  }
}
list_paths "worst $count functional setup paths at the slow corner" [lrange $functional 0 [expr {$count - 1}]]
list_paths "worst $count register to register paths at the slow corner" [lrange $internal 0 [expr {$count - 1}]]
list_paths "worst 5 scan setup paths at the slow corner" [lrange $test 0 4]

# Show the worst path in full
foreach rows [list $functional $internal] {
  if {[llength $rows]} {
    report_checks -path_delay max -scenes slow -fields {fanout cap slew} -digits 1 \
      -from [lindex $rows 0 2] -to [lindex $rows 0 3]
  }
}
report_checks -path_delay min -scenes fast -digits 1
