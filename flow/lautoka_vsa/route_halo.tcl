# Router halo of the top's detailed route
#
# The clock tree's non-default rules double the spacing on every layer of
# the kit, the Pad layer's too (4 um).  The detailed router takes the
# largest spacing of any rule on any routing layer as its safe distance: the
# margin that it adds around each work unit and keeps between the work
# units that run at once.  With 4 um every work unit of the top carries a
# halo far wider than the wiring that can reach it.  The top routes on M2 to
# MAX_ROUTING_LAYER, so above that layer the rules take their layer's own
# spacing while the router runs, as in the top's ECO (eco_timing.tcl).
#
# The route stage sources this script twice: as PRE_DETAIL_ROUTE_TCL it
# lowers the spacing, and as POST_DETAIL_ROUTE_TCL it gives the rules their
# spacing back, ahead of the routed database.

source [file join [file dirname [file normalize [info script]]] .. .. eco physical_held.tcl]

set ::block [ord::get_db_block]
if {![info exists ::route_halo_released]} {
  release_router_halo $::env(MAX_ROUTING_LAYER)
  set ::route_halo_released 1
} else {
  restore_router_halo
  puts "Route halo: [expr {[llength $::router_halo_rules] / 2}] rules given their spacing back"
  unset ::route_halo_released
}
