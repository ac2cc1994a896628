# CLOCK TRUNK
# The first pass of the tree builder joins the 40 loads above the clock gates in twos, five
# levels deep, because it judges the whole tree deep. Built again on the clock net alone, with
# the gated subtrees standing, the trunk leaves the routed registers about 65 ps earlier at the
# slow corner.
clock_tree_synthesis -clk_nets lookup_clk
detailed_placement

# PORT BUDGETS
# The hop budgets count from the mean clock arrival at the registers, which exists only once
# the tree is built, so the constraints are read again before any repair.
set ::clock_tree_built 1
source $::env(SLICE_SDC)
estimate_parasitics -placement

# SCAN ORDER
source $::env(SCAN_ORDER_TCL)
estimate_parasitics -placement

# SRAM CLOCKS
source $::env(SRAM_CLOCK_TCL)

# SETUP REPAIR
repair_timing_helper -setup

# PORT CLOCK GATES
source $::env(PORT_GATES_TCL)

# REPAIR
# Hold is repaired after global routing, where the wires are known. On placement estimates the
# repair put in three quarters of the hold buffers, and half of them were not needed once routed.
repair_timing_helper -setup
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
