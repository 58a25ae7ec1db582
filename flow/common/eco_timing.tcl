# Timing ECO on a routed database

set eco_dir [file dirname [file normalize [info script]]]
source $::env(SCRIPTS_DIR)/load.tcl
set started [clock seconds]
set source_dir $::env(RESULTS_DIR)/../$::env(ECO_SOURCE_VARIANT)
set output $::env(RESULTS_DIR)/6_1_fill

proc eco_step {text} {
  puts "ECO: $text ([expr {[clock seconds] - $::started}] s)"
}

proc report_slack {label} {
  foreach corner $::env(CORNERS) {
    puts [format "ECO: %s %s setup %.1f ps, hold %.1f ps" $label $corner \
      [sta::worst_slack -max -corner $corner] [sta::worst_slack -min -corner $corner]]
  }
  puts "ECO: $label slew violations [sta::max_slew_violation_count],\
    capacitance violations [sta::max_capacitance_violation_count]"
}

# Read the routed database and its parasitics
# The database is read from the routed variant beside this one.  Its
# parasitics come from a session of their own, because extraction drops the
# patches of the routed wires and rewrites their paths in memory, and the
# router then breaks the nets that it should keep.
set sdc_file ../$::env(ECO_SOURCE_VARIANT)/5_route.sdc
if {[info exists ::env(ECO_SDC_FILE)] && $::env(ECO_SDC_FILE) ne ""} {

  # Time the repair on a sign-off mode
  # Where a level sets ECO_SDC_FILE, that mode's constraints replace the
  # flow's, which also time ports that every sign-off mode holds constant.
  # They are read after the parasitics with the tree marked as built, as
  # sign-off reads them, so that the port budgets take their reference
  # registers from the routed tree.  The written database keeps the flow's
  # file.
  set sdc_file ""
  source_env_var_if_exists PLATFORM_TCL
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
  read_db {*}[hier_options] $source_dir/5_route.odb
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_0_eco_before.spef
  }
  set ::clock_tree_built 1
  read_sdc $::env(ECO_SDC_FILE)
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_propagated_clock [all_clocks]
  puts "ECO: constraints from $::env(ECO_SDC_FILE)"
} else {
  load_design ../$::env(ECO_SOURCE_VARIANT)/5_route.odb $sdc_file
  set_propagated_clock [all_clocks]
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_0_eco_before.spef
  }
}
report_slack before
eco_step "parasitics read"

# Note every cell and the pins of every net
remove_fillers
set block [ord::get_db_block]
set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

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

set nets_before {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set nets_before [$net getName] [net_pins $net]
  }
}

# Repair on the extracted wires
global_route -start_incremental
set_dont_use $::env(DONT_USE_CELLS)

# A level's own edits
# ECO_EDIT_TCL, where a level sets it, names a script that changes the
# database on the extracted wires ahead of the repair.  The cells that it
# resizes are legalized and their nets routed again with the repaired ones.
if {[info exists ::env(ECO_EDIT_TCL)] && $::env(ECO_EDIT_TCL) ne ""} {
  source $::env(ECO_EDIT_TCL)
}

# Clock slew
# Leaf clock nets whose registers read a clock slew over ECO_CLOCK_SLEW_SLOW
# at the slow corner are split in two (clock_split.tcl).  Unset, no net is
# split.
source $eco_dir/clock_split.tcl
if {[info exists ::env(ECO_CLOCK_SLEW_SLOW)] && $::env(ECO_CLOCK_SLEW_SLOW) ne ""} {
  set split [split_slow_clock_nets $::env(ECO_CLOCK_SLEW_SLOW)]
  puts "ECO: $split clock nets split"
}

# Margins
# ECO_HOLD_SLACK_MARGIN and ECO_SLEW_MARGIN, where a level sets them, replace
# the flow's margins, which allow for the estimates ahead of routing; here
# the wires are extracted as sign-off extracts them.
foreach {eco_name flow_name unit} {ECO_HOLD_SLACK_MARGIN HOLD_SLACK_MARGIN ps ECO_SLEW_MARGIN SLEW_MARGIN %} {
  if {[info exists ::env($eco_name)] && $::env($eco_name) ne ""} {
    set was [expr {[info exists ::env($flow_name)] ? $::env($flow_name) : "none"}]
    puts "ECO: $flow_name $::env($eco_name) $unit in place of $was"
    set ::env($flow_name) $::env($eco_name)
  }
}
if {[sta::max_slew_violation_count] > 0 || [sta::max_capacitance_violation_count] > 0} {
  repair_design_helper
}
repair_timing_helper -setup
repair_timing_helper -hold
eco_step "repaired"

# Find the changed cells and nets
set new_masters {}
set resized_cells 0
set changed_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![dict exists $cells_before $name]} {
    dict incr new_masters $master
    lappend changed_cells $inst
  } elseif {[lindex [dict get $cells_before $name] 0] ne $master} {
    incr resized_cells
    lappend changed_cells $inst
  }
}
set removed_cells 0
dict for {name record} $cells_before {
  if {[$block findInst $name] eq "NULL"} {
    incr removed_cells
  }
}
set new_buffers 0
dict for {master count} $new_masters {
  if {[regexp {^(BUF|HB)} $master]} {
    incr new_buffers $count
  }
}
puts "ECO: [llength $changed_cells] new or resized cells: $new_buffers new buffers,\
  $resized_cells resized, $removed_cells removed"
puts "ECO: new cells by master: $new_masters"

# Legalize the new and resized cells only
# Every other cell is locked, so that only the repaired cells move.
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $changed_cells $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# Collect the nets whose pins changed or moved
set touched {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]} {
    dict set touched $name $net
  }
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name]} {
    set record [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {[dict get $cells_before $name] eq $record} {
      continue
    }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
puts "ECO: [dict size $touched] nets touched"

# Keep the routed database when nothing changed
if {![dict size $touched]} {
  file copy -force $source_dir/5_route.odb $output.odb
  file copy -force $source_dir/5_route.sdc $output.sdc
  eco_step "nothing to repair, database copied"
  exit
}

# Unroute the touched nets and plan them again
# Every net keeps its route guides.  The router's first passes route only the
# open nets, and its repair passes can move the wires of their neighbours.
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
eco_step "global route done"

# Route with the flow's router settings
set arguments [list -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt -verbose 1]
append_env_var arguments dbProcessNode -db_process_node 1
append_env_var arguments OR_SEED -or_seed 1
append_env_var arguments OR_K -or_k 1
append_env_var arguments VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var arguments VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var arguments DISABLE_VIA_GEN -disable_via_gen 0
append_env_var arguments REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var arguments DETAILED_ROUTE_END_ITERATION -droute_end_iter 1

# Route again after a pin without access
# The router can stop with DRT-1231 on a net that repair never touched,
# where a new neighbour took the access point of its routed pin.  That net
# is unrouted as well and the router runs again.
proc route_touched {} {
  set_thread_count $::env(ECO_ROUTE_THREADS)
  set attempts 0
  while 1 {
    incr attempts
    utl::teeStringBegin
    set failed [catch {detailed_route {*}$::arguments} message]
    set log [utl::teeStringEnd]
    if {!$failed} {
      break
    }
    if {$attempts >= 5 || ![regexp {DRT-1231\] Pin (\S+) does not have access point} $log -> pin]} {
      error $message
    }
    set bterm [$::block findBTerm $pin]
    if {$bterm ne "NULL"} {
      set net [$bterm getNet]
    } else {
      set slash [string last / $pin]
      set inst [$::block findInst [string range $pin 0 [expr {$slash - 1}]]]
      set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
    }
    puts "ECO: pin $pin has no access point, net [$net getName] is routed again"
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    dict set ::touched [$net getName] $net
  }
  set_thread_count $::env(NUM_CORES)
  eco_step "detailed route done in $attempts runs, [dict size $::touched] nets routed again"
}
route_touched

# Repair antennas on the new wires
set rounds 0
while {!$::env(SKIP_ANTENNA_REPAIR_POST_DRT) && $rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)
       && [check_antennas]} {
  repair_antennas
  route_touched
  incr rounds
}
check_antennas -report_file $::env(REPORTS_DIR)/6_0_eco_antennas.log
if {![design_is_routed]} {
  error "ECO left unrouted nets"
}

# Fill and connect the supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# Write the result ahead of extraction
# Extraction drops the patches of the routed wires, which the minimum-area
# rule needs.
write_db $output.odb
if {$sdc_file eq ""} {
  file copy -force $source_dir/5_route.sdc $output.sdc
} else {
  write_sdc -no_timestamp $output.sdc
}
eco_step "written"

# Time the result on new parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_0_eco_after.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_0_eco_after.spef
}
report_slack after
