# Timing ECO on the routed database

# Load the routed stage with extracted wires
source $::env(SCRIPTS_DIR)/load.tcl
set input $::env(ECO_INPUT)
set output $::env(ECO_OUTPUT)
load_design $input.odb $input.sdc
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/${output}_before.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/${output}_before.spef
}
puts "ECO: before repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Note every cell's master and place
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# Repair on the routed wires
remove_fillers
global_route -start_incremental
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -skip_pin_swap -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose

# Legalize the new and resized cells only
# Every cell that repair left alone is locked, so that the legalizer moves
# only the cells whose wires are routed again.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# Unroute every net of a new, resized or moved cell
set touched {}
foreach inst [$block getInsts] {
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {[dict exists $before [$inst getName]] && [dict get $before [$inst getName]] eq $now} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO: [dict size $touched] nets to route again"
global_route -end_incremental

# Keep route guides on the touched nets only
# The routed database still holds every net's guides, and the router would
# route all of them again over their own wires.
set guided 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  if {[dict exists $touched [$net getName]]} {
    if {![llength [$net getGuides]]} {
      utl::error FLW 914 "Net [$net getName] was changed but has no route guide."
    }
    incr guided
  } else {
    $net clearGuides
  }
}
puts "ECO: $guided nets keep their guides"

# Route the changed nets
# Route with the flow's own router settings
# Without the platform's via-in-pin layers the router redraws every pin
# access of the block and does not converge.
set arguments [list -output_drc $::env(REPORTS_DIR)/${output}_drc.rpt -verbose 1]
append_env_var arguments dbProcessNode -db_process_node 1
append_env_var arguments OR_SEED -or_seed 1
append_env_var arguments OR_K -or_k 1
append_env_var arguments VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var arguments VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var arguments DISABLE_VIA_GEN -disable_via_gen 0
append_env_var arguments REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
detailed_route {*}$arguments

# Fill and supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# Check the result on new wires
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/${output}.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/${output}.spef
}
puts "ECO: after repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
orfs_write_db $::env(RESULTS_DIR)/$output.odb
orfs_write_sdc $::env(RESULTS_DIR)/$output.sdc
