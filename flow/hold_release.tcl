# HOLD RELEASE
# The repairs before detailed routing pad hold endpoints even when asked for setup alone. Hold is
# repaired once, on the routed wires, so while these repairs run the hold uncertainty is set far
# below zero, and the constraints are read again after them.
proc release_hold {} {
  set_clock_uncertainty -hold -1000 [all_clocks]
}

proc restore_hold {tree_built} {
  set ::clock_tree_built $tree_built
  source $::env(LEVEL_SDC)
  if {$tree_built} {
    set_propagated_clock [all_clocks]
  }
}
