source [file join [file dirname [info script]] hold_path_parts.tcl]

# LOAD
# The placed top as the flow's clock tree stage loads it, both corners in one session, each
# with the slice view written for it.
require_env {SLOW_LIBS FAST_LIBS DATABASE SDC RC_TCL PRE_CTS_TCL CTS_ARGS DONT_USE_CELLS CLOCK_BRANCHES_TCL
  OUTPUT}
require_files [concat $::env(SLOW_LIBS) $::env(FAST_LIBS) $::env(DATABASE) $::env(SDC) $::env(RC_TCL) \
  $::env(PRE_CTS_TCL) $::env(CLOCK_BRANCHES_TCL)]
define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(DATABASE)
read_sdc $::env(SDC)
source $::env(RC_TCL)

# CLOCK TREE
# The stage's first steps, then the branches and their balance. The setup repair that follows
# in the stage leaves the clock cells as they are, so it is left out.
source $::env(PRE_CTS_TCL)
repair_clock_inverters
set_dont_use $::env(DONT_USE_CELLS)
clock_tree_synthesis {*}$::env(CTS_ARGS)
estimate_parasitics -placement
detailed_placement
estimate_parasitics -placement
# The flow sources its hooks inside a procedure, so the branches script is sourced so here too.
proc clock_branches {} {
  source $::env(CLOCK_BRANCHES_TCL)
}
clock_branches
write_db $::env(OUTPUT)
