# Port timing figures

# Tell whether a path passes through an SRAM, whose view is typical only
proc through_sram {path_end} {
  foreach point [get_property $path_end points] {
    set cell [get_cells -quiet -of_objects [get_property $point pin]]
    if {[llength $cell] && [get_property $cell ref_name] eq "fakeram7_128x64"} {
      return 1
    }
  }
  return 0
}

# Find the worst path of one check from or to a port
# The path objects last only until the next search, so their figures are
# taken at once: slack, clock, arrival at the port or at the end, whether the
# path passes an SRAM, and whether a set_max_delay bounds it.
proc worst_path {direction port side} {
  set worst ""
  foreach path_end [find_timing_paths -$direction $port -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
    if {$worst eq "" || [get_property $path_end slack] < [get_property $worst slack]} {
      set worst $path_end
    }
  }
  if {$worst eq ""} {
    return {}
  }
  set property [expr {$direction eq "from" ? "endpoint_clock" : "startpoint_clock"}]
  set clock [get_property $worst $property]
  return [list [get_property $worst slack] [expr {$clock in {"" NULL} ? "" : [get_name $clock]}] \
    [get_property [lindex [get_property $worst points] 0] arrival] [sta::time_sta_ui [[$worst path] arrival]] \
    [through_sram $worst] [$worst is_path_delay]]
}

# Write setup, hold and clock to output of every port
# Setup and hold are the latest and earliest arrival that a port allows, taken
# from the clock edge at the clock port; clock to output is the arrival at the
# port, late and early.  A figure without a timed path is a dash.  The two
# bound flags mark a late or early path that a set_max_delay bounds.
proc write_port_figures {file_name label} {
  set channel [open $file_name a]
  foreach clock [all_clocks] {
    puts $channel [format "clock %s %s %.3f" $label [get_name $clock] [get_property $clock period]]
  }
  set clock_ports [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]
  foreach port [all_inputs] {
    set name [get_full_name $port]
    if {$name in $clock_ports || $name in {VDD VSS}} {
      continue
    }
    set late [worst_path from $port max]
    set early [worst_path from $port min]
    set clock [lindex [concat $late $early] 1]
    set setup -
    set hold -
    if {[llength $late]} {
      lassign $late slack - arrival
      set setup [format %.3f [expr {[get_property [get_clocks $clock] period] - $arrival - $slack}]]
    }
    if {[llength $early]} {
      lassign $early slack - arrival
      set hold [format %.3f [expr {$arrival - $slack}]]
    }
    set sram [expr {[lindex $late 4] eq "1" || [lindex $early 4] eq "1"}]
    set bound "[expr {[lindex $late 5] eq "1"}][expr {[lindex $early 5] eq "1"}]"
    puts $channel "input $label $name [expr {$clock eq "" ? "-" : $clock}] $setup $hold $bound $sram"
  }
  foreach port [all_outputs] {
    set name [get_full_name $port]
    set late [worst_path to $port max]
    set early [worst_path to $port min]
    set clock [lindex [concat $late $early] 1]
    set latest [expr {[llength $late] ? [format %.3f [lindex $late 3]] : "-"}]
    set earliest [expr {[llength $early] ? [format %.3f [lindex $early 3]] : "-"}]
    set sram [expr {[lindex $late 4] eq "1" || [lindex $early 4] eq "1"}]
    set bound "[expr {[lindex $late 5] eq "1"}][expr {[lindex $early 5] eq "1"}]"
    puts $channel "output $label $name [expr {$clock eq "" ? "-" : $clock}] $latest $earliest $bound $sram"
  }
  close $channel
}
