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
# Hold is repaired after global routing, where the wires are known.
repair_timing_helper -setup
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
