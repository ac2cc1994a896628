# LOAD
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(DATABASE)
read_spef $::env(SPEF)
set ::clock_tree_built 1

# MODE
# The project constraints pick their mode from SIGNOFF_MODE and resolve the port budgets
# against the routed clock tree, so the written file holds the plain commands of one mode.
if {$::env(SIGNOFF_MODE) ni {func shift}} {
  error "unknown mode $::env(SIGNOFF_MODE)"
}
read_sdc $::env(SDC)
write_sdc -no_timestamp $::env(OUTPUT)
