# Physical ECO session helpers

source $::env(SCRIPTS_DIR)/load.tcl
set block ""
set step_started [clock seconds]

proc eco_step {text} {
  puts "ECO: $text ([expr {[clock seconds] - $::step_started}] s)"
}

# Record facts for the summary
# Every session appends one Tcl list a line to ECO_FACTS, and the stage
# writes its summary from them.
proc record {args} {
  set out [open $::env(ECO_FACTS) a]
  puts $out [list $::env(ECO_STEP) {*}$args]
  close $out
}

proc step_time {name seconds} {
  record time $name $seconds
}

# Read a database
# Timing sessions read the Liberty of every corner first.
proc read_eco_database {odb {liberty 0}} {
  if {$liberty} {
    source_env_var_if_exists PLATFORM_TCL
    source $::env(SCRIPTS_DIR)/read_liberty.tcl
  }
  read_db {*}[hier_options] $odb
  set ::block [ord::get_db_block]

  # Source the read-back fix
  # A routed database read back shows router markers that it did not have
  # when it was written (about 360 on the routed top), and the router then
  # works on the whole level.  ECO_READBACK_FIX names a Tcl file with the
  # fix, sourced in every session right after the database is read.
  if {[info exists ::env(ECO_READBACK_FIX)] && $::env(ECO_READBACK_FIX) ne ""} {
    puts "ECO: read-back fix $::env(ECO_READBACK_FIX)"
    source $::env(ECO_READBACK_FIX)
  }
}

# Write and read the state of a layout
# A state file lists every instance with its master, location and
# orientation, and every signal net with its pins.  The database is compared
# with the state that was last routed or extracted, to find the nets whose
# wires or parasitics no longer fit.
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

proc inst_record {inst} {
  return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

proc write_state {file} {
  set out [open $file w]
  foreach inst [$::block getInsts] {
    puts $out [list inst [$inst getName] {*}[inst_record $inst]]
  }
  foreach net [$::block getNets] {
    if {![$net isSpecial]} {
      puts $out [list net [$net getName] {*}[net_pins $net]]
    }
  }
  close $out
}

proc read_state {file} {
  set state [dict create inst {} net {}]
  set in [open $file]
  while {[gets $in line] >= 0} {
    dict set state [lindex $line 0] [lindex $line 1] [lrange $line 2 end]
  }
  close $in
  return $state
}

# Find the nets that differ from a state
# A net differs where it is new, its pins changed, or one of its cells is
# new, moved or has another master.  With moved_only set, a cell that only
# has another master keeps its nets, whose wires still fit for extraction.
proc changed_nets {state {moved_only 0}} {
  set nets [dict create]
  set old_nets [dict get $state net]
  set old_insts [dict get $state inst]
  foreach net [$::block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    if {![dict exists $old_nets $name] || [dict get $old_nets $name] ne [net_pins $net]} {
      dict set nets $name $net
    }
  }
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[dict exists $old_insts $name]} {
      set old [dict get $old_insts $name]
      set new [inst_record $inst]
      if {$old eq $new || ($moved_only && [lrange $old 1 end] eq [lrange $new 1 end])} {
        continue
      }
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
  }
  return $nets
}

# Legalize the given cells only
# Every other placed cell is locked around detailed placement and set back
# to PLACED after it.
proc legalize_cells {cells} {
  if {[info exists ::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)]} {
    set_placement_padding -global \
      -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
      -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
  }
  set moving [dict create]
  foreach inst $cells {
    dict set moving $inst 1
  }
  set locked {}
  foreach inst [$::block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $moving $inst]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# Report the worst slack per corner
proc report_slack {label mode} {
  foreach corner $::env(CORNERS) {
    set setup [sta::worst_slack -max -corner $corner]
    set hold [sta::worst_slack -min -corner $corner]
    set setup_tns [sta::total_negative_slack -max -corner $corner]
    set hold_tns [sta::total_negative_slack -min -corner $corner]
    puts [format "ECO: %s %s %s setup %.1f ps (TNS %.1f), hold %.1f ps (TNS %.1f)" \
      $label $mode $corner $setup $setup_tns $hold $hold_tns]
    record slack $label $mode $corner $setup $hold
  }
  set slew [sta::max_slew_violation_count]
  set capacitance [sta::max_capacitance_violation_count]
  puts "ECO: $label $mode slew violations $slew, capacitance violations $capacitance"
  record violations $label $mode $slew $capacitance
}
