# HOLD REPAIR ON ROUTED WIRES
# Without -hold_missed_only the repair also pads endpoints that already meet the margin. On the
# routed slice that took 1,362 buffers where 876 served, and still left endpoints under it.
proc repair_hold {margin} {
  repair_timing -hold -hold_margin $margin -setup_margin 0 -hold_missed_only -verbose
}
