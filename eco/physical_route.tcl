# Incremental routing of the changed nets

source [file dirname [info script]]/physical_common.tcl
source [file dirname [info script]]/physical_held.tcl
read_eco_database $::env(ECO_STEP_ODB)
remove_fillers
note_clock_shapes

# Unroute the nets that changed since the last routing
# A net left with one pin loses its wire and its guides, since the router
# stops on a guide that misses its pin.
set touched [changed_nets [read_state $::env(ECO_STEP_STATE)]]
set upper_release [upper_wiring $::env(ECO_TOP_LAYER)]
set upper_before [dict remove $upper_release {*}[dict keys $touched]]

# Add the nets of the markers that the last pass left
# Clock nets, nets with a non-default rule, nets at ports and nets with
# wiring above the ECO's top layer keep their wires.
set ::rule_nets_routed [dict create]
if {[info exists ::env(ECO_CLEANUP_NETS)] && $::env(ECO_CLEANUP_NETS) ne ""} {
  set in [open $::env(ECO_CLEANUP_NETS)]
  foreach name [split [string trim [read $in]] \n] {
    set net [$::block findNet $name]
    if {$net ne "NULL" && [$net getNonDefaultRule] ne "NULL"} {
      dict set ::rule_nets_routed $name 1
    }
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"
        || [$net getNonDefaultRule] ne "NULL" || [llength [$net getBTerms]]
        || [dict exists $upper_release $name]} {
      continue
    }
    dict set touched $name $net
  }
  close $in
}
# Add the nets of pins that the router found without an access point
# The router stops with DRT-1231 at a pin of a routed net whose wire ends
# where the access that it computes now has no point.  The stage then runs
# the step again with such pins listed in ECO_ACCESS_PINS, and their nets
# are routed again from their pins.
if {[info exists ::env(ECO_ACCESS_PINS)] && $::env(ECO_ACCESS_PINS) ne ""} {
  set in [open $::env(ECO_ACCESS_PINS)]
  foreach pin [split [string trim [read $in]] \n] {
    set cut [string last / $pin]
    set inst [$::block findInst [string range $pin 0 [expr {$cut - 1}]]]
    set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [string range $pin [expr {$cut + 1}] end]]}]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "ECO: pin $pin from the router's DRT-1231 is not in the database"
    }
    set net [$iterm getNet]
    if {![$net isSpecial]} {
      dict set touched [$net getName] $net
      puts "ECO: net [$net getName] of pin $pin is routed again"
    }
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

set name $::env(ECO_STEP)

# Hold the rest of the routing while the open nets are planned
# Every routed net outside the changed set is held as fixed special wiring
# while the global router runs, so that it plans the open nets around the
# release's wires and leaves the routed nets alone.  Held nets with shapes
# within ECO_HELD_MARGIN_UM of a new, moved or resized cell are routed again
# with the changed nets, which gives the router room at the cells' pins.
set old_insts [dict get [read_state $::env(ECO_STEP_STATE)] inst]
set changed_cells {}
foreach inst [$::block getInsts] {
  set inst_name [$inst getName]
  if {![dict exists $old_insts $inst_name] || [dict get $old_insts $inst_name] ne [inst_record $inst]} {
    lappend changed_cells $inst
  }
}
set held [hold_routed_nets touched $changed_cells $::env(ECO_HELD_MARGIN_UM) $::env(ECO_TOP_LAYER)]
set released [expr {[dict size $touched] - $open_nets}]
puts "ECO: [dict size $touched] nets to route: $open_nets changed and $released held nets near changed cells"
record rerouted_near $released
set detail_top [expr {[info exists ::env(ECO_STEP_DETAIL_TOP)] ? $::env(ECO_STEP_DETAIL_TOP) : $::env(ECO_TOP_LAYER)}]
release_router_halo $detail_top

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

# Hold through detailed route
# The detailed router applies corner spacing only between routed shapes,
# not against special wiring.  With every held net kept as special wiring
# through detailed route (mode special, run 19's), the router worked on the
# open nets alone but left corner-spacing markers between new wires and
# held ones: 39 on the partition and 57 on the top in run 19.  In mode
# routed, the default, the held nets are given back as routed nets once the
# global router has planned the open nets.  The router's incremental mode
# then keeps every net that has a wire through its first three iterations
# and routes only the open nets; its repair iterations after them route
# again only the nets at a marker, and the step counts those nets.  The
# clock nets with a non-default rule and the nets with wiring or guides
# above the router's top layer (ECO_STEP_DETAIL_TOP, the ECO's top layer
# unless the step is given another) stay held, without their guides.
#
# Mode routed keeps the stored access points: with them cleared, a trial
# stopped with DRT-1231 at a pin of an unchanged net.  Mode special clears
# them, since the router crashed writing new ones for pins on held nets.
# A trial that gave back only the held nets near the markers of a first
# pass in mode special (a band a micron wide, 3,681 nets on the partition)
# did not converge: 107 markers stayed through 16 iterations and the check
# then found 354 new ones.
set hold_mode [expr {[info exists ::env(ECO_STEP_HOLD)] ? $::env(ECO_STEP_HOLD) : "routed"}]
if {$hold_mode eq "routed"} {
  set held [release_held_nets $held $detail_top]
  puts "ECO: held nets given back as routed nets, [dict size $held] clock nets with a non-default rule or nets above $detail_top stay held"
  record held_through_route $name [dict size $held]
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$detail_top -clock $clock_bottom-$detail_top
} elseif {$hold_mode eq "special"} {
  drop_held_guides $held
  clear_access_points
} else {
  error "ECO: unknown hold mode $hold_mode"
}
set route_threads [expr {[info exists ::env(ECO_ROUTE_THREADS)] ? $::env(ECO_ROUTE_THREADS) : $::env(NUM_CORES)}]
set_thread_count $route_threads
set options [list -verbose 1 -droute_end_iter $::env(ECO_HELD_ITERATIONS)]
append_env_var options dbProcessNode -db_process_node 1
append_env_var options OR_SEED -or_seed 1
append_env_var options OR_K -or_k 1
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

# Put the held wiring back and count the nets that the repair routed again
restore_router_halo
dict for {net_name pair} $held {
  release_net $held $net_name
}
set changed $touched
if {$hold_mode eq "routed"} {
  set moved [changed_released_nets]
  puts "ECO: the router's repair routed again [llength $moved] of the given-back nets"
  record rerouted_by_repair $name [llength $moved]
  foreach net_name $moved {
    dict set changed $net_name 1
  }
}
eco_step "detailed route done, $left markers left, [dict size $held] held nets put back"

# Check that the wiring above the ECO's top layer is the release's
if {$hold_mode eq "routed"} {
  set upper_after [upper_wiring $::env(ECO_TOP_LAYER)]
  set upper_changed 0
  foreach net_name [lsort -unique [concat [dict keys $upper_before] [dict keys $upper_after]]] {
    if {![dict exists $upper_before $net_name] || ![dict exists $upper_after $net_name]
        || [dict get $upper_before $net_name] ne [dict get $upper_after $net_name]} {
      puts "ECO: wiring of $net_name above $::env(ECO_TOP_LAYER) changed"
      incr upper_changed
    }
  }
  puts "ECO: [dict size $upper_before] nets with wiring above $::env(ECO_TOP_LAYER), $upper_changed changed"
  record upper_changed $name $upper_changed
  if {$upper_changed} {
    error "ECO: the route changed wiring above $::env(ECO_TOP_LAYER) on $upper_changed nets"
  }
}

# Count the gaps under the clock rule's spacing on M1 and M2
# The clock nets with the rule stay held through detailed route, and the
# router gives new wires beside them the layer's own spacing.
set faults [check_clock_spacing $changed]
record clock_spacing $name $faults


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
