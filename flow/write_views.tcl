# LOAD
# One corner a session: with several corners loaded, every view would take the slow corner's
# clock-to-output.
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(DATABASE)
set ::clock_tree_built 1

# The constraints of the flow's own mode leave scan_en free. In the functional mode it is held
# low, the scan outputs are then constant, and the view would have no arc to them, which leaves
# the next slice's scan inputs untimed at the top.
unset -nocomplain ::env(SIGNOFF_MODE)
read_sdc $::env(SDC)

# A placed slice has neither tree nor extraction. Its view serves only to synthesize the top
# in CI, so it is written with ideal clocks and wires.
if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
  set_propagated_clock [all_clocks]
}

# CLOCK INSERTION
# The top balances its registers against the mean arrival at the block's registers. That
# arrival grows with the slew at the clock pin, which is 0 ps here and about 10 to 20 ps in the
# routed top, so the report gives it at several slews and the top reads it at its own. The pin
# is set back to 0 ps before the view is written.
if {[info exists ::env(CLOCK_REPORT)]} {
  set clock_port [get_ports lookup_clk]
  set file [open $::env(CLOCK_REPORT) w]
  foreach slew $::env(CLOCK_REPORT_SLEWS) {
    set_input_transition $slew $clock_port
    puts $file [format "lookup_clk mean register arrival %.1f ps at a clock pin slew of %g ps" \
      [mean_clock_arrival lookup_clk] $slew]
  }
  close $file
  set_input_transition 0 $clock_port
}

# TIMING VIEW
set design [[ord::get_db_block] getName]
write_timing_model -library_name ${design}_$::env(CORNER) $::env(LIB)

# ABSTRACT
if {[info exists ::env(LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(LEF)
}
