# LAYER RESERVES
# The horizontal layers carry the hop buses into the port register strips, where the only
# edges over the stock 25% reserve were, so they keep less in reserve. Set here rather than at
# the floorplan, so that placement does not spread cells for it.
set_global_routing_layer_adjustment M2 0.15
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4 0.15
set_global_routing_layer_adjustment M5 0.25

# SETUP REPAIR ALONE
source [file join [file dirname [info script]] .. hold_release.tcl]
release_hold
