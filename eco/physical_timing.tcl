# Timing and repair in one sign-off mode

source [file dirname [info script]]/physical_common.tcl
set mode $::env(ECO_STEP_MODE)
set repair $::env(ECO_STEP_REPAIR)
set label $::env(ECO_STEP_LABEL)
read_eco_database $::env(ECO_STEP_ODB) 1

# Remove the fill ahead of the estimator
# Removing fill cells disconnects their supply pins, and the estimator,
# once set up, keeps those nets as changed: repair then stops with EST-0104
# (inconsistent parasitics state), as it did on the routed database of a
# second round.
if {$repair ne "none"} {
  remove_fillers
}

# Read the extracted parasitics
# Every net first gets an estimate from its placement, which also sets up
# the estimator that repair uses.  The extracted parasitics then replace the
# estimates, except on the nets that changed or moved since extraction or
# have no wires, which are estimated again.  A resized cell's nets keep
# their extracted wires: on an estimate, a setup repair of the partition
# that read +37.1 ps came out at +30.0 ps once routed and extracted.
if {[info exists ::env(LAYER_PARASITICS_FILE)] && $::env(LAYER_PARASITICS_FILE) ne ""} {
  source $::env(LAYER_PARASITICS_FILE)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
}
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_STEP_SPEF)
}
set estimated [changed_nets [read_state $::env(ECO_STEP_STATE)] 1]
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL"} {
    dict set estimated [$net getName] $net
  }
}
set count 0
dict for {name net} $estimated {
  set timing_net [sta::find_net $name]
  if {$timing_net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    est::estimate_parasitic_net $timing_net
    incr count
  }
}
puts "ECO: $count nets that changed since extraction or have no wires are estimated"

# Let the clock through the clock gates
# Shift mode holds scan_en, and with it the test enable of every clock gate,
# at 1, and OpenSTA then passes no clock edge through the gate: the
# registers behind it go untimed and the port budgets take another
# reference register.  The test enables are held at 0 instead, ahead of the
# constraints, so that the clock passes as through an open gate.  On run
# 18's top, shift hold at FF then read 3.7 ps on the in_data[39] path that
# sign-off reports, against 8.3 ps on another path without this.
set gate_enables {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gate_enables [sta::find_pin [$inst getName]/SE]
  }
}
if {[llength $gate_enables]} {
  set_case_analysis 0 $gate_enables
}
puts "ECO: test enables of [llength $gate_enables] clock gates held at 0"

# Read the mode's constraints
# They are read after the parasitics with the tree marked as built, as
# sign-off reads them, so that the port budgets take their reference
# registers from the routed tree.  This OpenROAD keeps one mode at a time:
# with two modes read, the second one's clocks replaced the first one's.
set ::clock_tree_built 1
read_sdc $::env(ECO_STEP_SDC)
set_propagated_clock [all_clocks]
report_slack $label $mode
eco_step "$mode mode timed"
if {$repair eq "none"} {
  exit
}

# Note every cell
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [[$inst getMaster] getName]
}

# Set the margins
# The level's ECO margins replace the flow's, which allow for the estimates
# ahead of routing.  Repair lifts every endpoint below them, so a margin
# above a slack that the release already had would also repair paths that
# the change never touched.
set ::env(SETUP_SLACK_MARGIN) $::env(ECO_SETUP_MARGIN_PS)
set ::env(HOLD_SLACK_MARGIN) $::env(ECO_HOLD_MARGIN_PS)
set ::env(SLEW_MARGIN) [expr {[info exists ::env(ECO_SLEW_MARGIN)] ? $::env(ECO_SLEW_MARGIN) : 0}]
set ::env(CAP_MARGIN) [expr {[info exists ::env(ECO_CAP_MARGIN)] ? $::env(ECO_CAP_MARGIN) : 0}]
puts "ECO: margins setup $::env(SETUP_SLACK_MARGIN) ps, hold $::env(HOLD_SLACK_MARGIN) ps,\
  slew $::env(SLEW_MARGIN) %, capacitance $::env(CAP_MARGIN) %"

# Keep every buffer
# On a routed database the resizer crashed (signal 11) estimating the slews
# after a buffer removal, and a removal only adds nets to route again.
set ::env(SKIP_BUFFER_REMOVAL) 1

# Repair the mode
# The global router follows every change and saves guides for the new and
# changed nets.
global_route -start_incremental
set_dont_use $::env(DONT_USE_CELLS)
if {[sta::max_slew_violation_count] > 0 || [sta::max_capacitance_violation_count] > 0} {
  repair_design_helper
}
if {$repair eq "all"} {
  repair_timing_helper -setup
}
repair_timing_helper -hold
eco_step "$mode mode repaired"

# Find the new and resized cells
set changed_cells {}
set new_masters [dict create]
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![dict exists $cells_before $name]} {
    dict incr new_masters $master
    lappend changed_cells $inst
  } elseif {[dict get $cells_before $name] ne $master} {
    incr resized
    lappend changed_cells $inst
  }
}
set removed 0
dict for {name master} $cells_before {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
  }
}
set added [tcl::mathop::+ 0 {*}[dict values $new_masters]]
puts "ECO: $mode repair added $added cells, resized $resized, removed $removed"
puts "ECO: $mode new cells by master: $new_masters"
record repair $label $mode $added $resized $removed $new_masters

# Legalize the repair cells only
if {[llength $changed_cells]} {
  legalize_cells $changed_cells
}
global_route -end_incremental
report_slack ${label}_repaired $mode

write_db $::env(ECO_STEP_OUTPUT)
eco_step "written [file tail $::env(ECO_STEP_OUTPUT)]"
