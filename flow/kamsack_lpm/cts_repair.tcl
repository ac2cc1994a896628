# CLOCK BRANCHES
source $::env(CLOCK_BRANCHES_TCL)

# PORT BUDGETS
# The budgets count from the mean clock arrival at the registers, which exists only once the
# tree is built, so the constraints are read again before any repair.
set ::clock_tree_built 1
source $::env(TOP_SDC)
estimate_parasitics -placement

# SCAN ORDER
source $::env(SCAN_ORDER_TCL)
estimate_parasitics -placement

# SETUP REPAIR
# Hold is repaired after detailed routing, where the wires are known. Padded here, it took 575
# buffers (release 1.2).
source [file join [file dirname [info script]] .. hold_release.tcl]
release_hold
repair_timing_helper -setup
restore_hold 1
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
