# PORT BUDGETS
# The budgets count from the mean clock arrival at the registers, which exists only once the
# tree is built, so the constraints are read again before any repair.
set ::clock_tree_built 1
source $::env(TOP_SDC)
estimate_parasitics -placement

# REPAIR
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
