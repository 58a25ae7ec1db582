# Incremental routing of the changed nets

source [file dirname [info script]]/physical_common.tcl
read_eco_database $::env(ECO_STEP_ODB)
remove_fillers

# Unroute the nets that changed since the last routing
# A net left with one pin loses its wire and its guides, since the router
# stops on a guide that misses its pin.
set touched [changed_nets [read_state $::env(ECO_STEP_STATE)]]

# Add the nets of the markers that the last pass left
# Clock nets, nets with a non-default rule and nets at ports keep their
# wires.
if {[info exists ::env(ECO_CLEANUP_NETS)] && $::env(ECO_CLEANUP_NETS) ne ""} {
  set in [open $::env(ECO_CLEANUP_NETS)]
  foreach name [split [string trim [read $in]] \n] {
    set net [$::block findNet $name]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"
        || [$net getNonDefaultRule] ne "NULL" || [llength [$net getBTerms]]} {
      continue
    }
    dict set touched $name $net
  }
  close $in
}
set dangling 0
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    foreach guide [$net getGuides] {
      odb::dbGuide_destroy $guide
    }
    dict unset touched $name
    incr dangling
  }
}
puts "ECO: [dict size $touched] nets to route again, $dangling nets with one pin left unrouted"
set open_nets [dict size $touched]
record rerouted [dict size $touched] $dangling

# Hold the rest of the routing
# The router's first iteration covers the whole level however few nets are
# open, and on a database read back it reports markers of its own and works
# on every routed net.  Every routed net outside the changed set is held as
# fixed special wiring instead, so that the router routes the changed nets
# only, and the held wires are put back unchanged afterwards.  Held nets
# with shapes within ECO_HELD_MARGIN_UM of a new, moved or resized cell are
# routed again with the changed nets, which gives the router room at the
# cells' pins.  The stored access points are cleared first, since the
# router crashes writing new ones for pins on nets held as special.
source [file dirname [info script]]/physical_held.tcl
set old_insts [dict get [read_state $::env(ECO_STEP_STATE)] inst]
set changed_cells {}
foreach inst [$::block getInsts] {
  set name [$inst getName]
  if {![dict exists $old_insts $name] || [dict get $old_insts $name] ne [inst_record $inst]} {
    lappend changed_cells $inst
  }
}
clear_access_points
set held [hold_routed_nets touched $changed_cells $::env(ECO_HELD_MARGIN_UM) $::env(ECO_TOP_LAYER)]
set released [expr {[dict size $touched] - $open_nets}]
puts "ECO: [dict size $touched] nets to route: $open_nets changed and $released held nets near changed cells"
record rerouted_near $released
release_router_halo

# Plan and route the open nets with the flow's router settings
# Their old guides go, since they can lie on layers above the ECO's top
# layer.  The clock layers are limited too: with only the signal layers set,
# the global router still planned a long net of the top on M7.
set started [clock seconds]
set clock_bottom [expr {[info exists ::env(MIN_CLK_ROUTING_LAYER)] ? $::env(MIN_CLK_ROUTING_LAYER) : $::env(MIN_ROUTING_LAYER)}]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(ECO_TOP_LAYER) -clock $clock_bottom-$::env(ECO_TOP_LAYER)
dict for {net_name net} $touched {
  foreach guide [$net getGuides] {
    odb::dbGuide_destroy $guide
  }
}
global_route -allow_congestion
step_time "global route" [expr {[clock seconds] - $started}]
set route_threads [expr {[info exists ::env(ECO_ROUTE_THREADS)] ? $::env(ECO_ROUTE_THREADS) : $::env(NUM_CORES)}]
set_thread_count $route_threads
set options [list -verbose 1 -droute_end_iter $::env(ECO_HELD_ITERATIONS)]
append_env_var options dbProcessNode -db_process_node 1
append_env_var options OR_SEED -or_seed 1
append_env_var options OR_K -or_k 1
set name $::env(ECO_STEP)
set started [clock seconds]
utl::teeStringBegin
set failed [catch {
  detailed_route -output_drc $::env(REPORTS_DIR)/6_0_physical_${name}_drc.rpt {*}$options
} message]
set log [utl::teeStringEnd]
set markers [lmap {match count} [regexp -all -inline {Number of violations = (\d+)} $log] {set count}]
set seconds [expr {[clock seconds] - $started}]
puts "ECO: route pass $name in $seconds s, markers after each iteration: $markers"
record markers $name $markers $seconds
step_time "detailed route $name" $seconds
set_thread_count $::env(NUM_CORES)
if {$failed} {
  error "ECO: detailed route failed: $message"
}
set left [drt::detailed_route_num_drvs]
record markers_left $name $left

# Put the held wiring back
restore_router_halo
dict for {net_name pair} $held {
  release_net $held $net_name
}
eco_step "detailed route done, $left markers left, [dict size $held] held nets put back"

# Check antennas on the new wires
check_antennas -report_file $::env(REPORTS_DIR)/6_0_physical_antennas.log
if {![design_is_routed]} {
  error "ECO: unrouted nets are left"
}

# Fill and connect the supplies
set started [clock seconds]
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
step_time "fill" [expr {[clock seconds] - $started}]

write_db $::env(ECO_STEP_OUTPUT)
write_state $::env(ECO_ROUTED_STATE)
eco_step "written [file tail $::env(ECO_STEP_OUTPUT)]"
