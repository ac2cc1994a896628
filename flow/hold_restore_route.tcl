source [file join [file dirname [info script]] hold_release.tcl]
restore_hold 1

# HOLD REPAIR ON GLOBAL ROUTES
# Setup was repaired above with hold released. Here hold is repaired where it misses, and the
# level's margin is left to the rounds after detailed routing. The estimate of global routes
# puts the clocks 12 to 17 ps later at FF than the routed wires do, and in release 1.2 a third
# of the buffers that it asked for under the margin were not needed once routed.
if {$::env(GLOBAL_ROUTE_HOLD_REPAIR)} {
  source $::env(HOLD_REPAIR_TCL)
  estimate_parasitics -global_routing
  global_route -start_incremental
  repair_hold 0
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
  write_guides $::env(RESULTS_DIR)/route.guide
}
