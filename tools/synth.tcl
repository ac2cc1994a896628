# LIBRARIES
set_thread_count $::env(SYNTH_THREADS)
foreach lef $::env(SYNTH_LEFS) {
  read_lef $lef
}
# The first Liberty file sets the time unit, so the SRAM view comes last.
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
set_dont_use $::env(SYNTH_DONT_USE)
set_tie_cells -high $::env(SYNTH_TIE_HIGH) -low $::env(SYNTH_TIE_LOW) -per_port

# REGISTERS
# Registers keep their names and stay even where they are constant or equal from reset,
# so that the RTL check and scan see the same flip-flops as the source.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# DESIGN
read_rtl -top $::env(SYNTH_TOP) {*}$::env(SYNTH_RTL)
read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

synthesize -stages $::env(SYNTH_STAGES)

# RESULTS
set reports $::env(SYNTH_REPORTS)
report_results > $reports/synth_results.txt
report_cell_usage -flat > $reports/synth_cells.txt
report_design_area > $reports/synth_area.txt
report_estimate > $reports/synth_estimate.txt
report_checks -path_count 20 > $reports/synth_paths.txt
write_netlist $::env(SYNTH_NETLIST)
