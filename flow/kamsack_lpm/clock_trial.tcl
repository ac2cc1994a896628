# LOAD
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(DATABASE)
set ::env(SIGNOFF_MODE) func
read_sdc $::env(SDC)
source $::env(RC_TCL)

# TRIAL TREE
# Clock wires are priced at M5, where the trunk will run, and the tree is thrown away after.
set_wire_rc -clock -layer M5
estimate_parasitics -placement
clock_tree_synthesis -buf_list {BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL} -root_buf BUFx16f_ASAP7_75t_SL
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc late_arrival {pin} {
  with_output_to_variable text {report_arrival $pin -digits 1}
  if {![regexp {\(lookup_clk \^\) r [-\d.]+:([-\d.]+)} $text -> late]} {
    error "no arrival of lookup_clk at [get_full_name $pin]"
  }
  return $late
}

# LATENCIES
set report [open $::env(REPORT) w]
set groups {result u_egress.res* key u_ingress.port_* launch u_ingress.launch_* capture u_egress.capture_* all *}
foreach {label pattern} $groups {
  set latencies {}
  foreach pin [get_pins -hierarchical */CLK] {
    set cell [$pin instance]
    if {![string match SDFH* [get_property $cell ref_name]] || ![string match $pattern [get_full_name $cell]]} {
      continue
    }
    if {[catch {late_arrival $pin} latency]} {
      continue
    }
    lappend latencies $latency
  }
  if {![llength $latencies]} {
    error "no register of group $label has a lookup_clk arrival"
  }
  set sorted [lsort -real $latencies]
  puts $report [format "%-8s %5d registers, latency mean %6.1f ps, latest %6.1f ps" $label [llength $latencies] \
    [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}] [lindex $sorted end]]
}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "lpm_slice"} {
    puts $report [format "%-8s clock pin latency %6.1f ps" [$inst getName] [late_arrival [get_pins [$inst getName]/lookup_clk]]]
  }
}

# RESULT PORT FROM THE CLOCK PIN
# The next stage needs 415 ps, so latency, flop and output path share 833 - 25 - 415 ps.
set budget [expr {833.3 - 25 - 415}]
set worst 0
foreach port [get_ports {res0_* res1_*}] {
  set path [find_timing_paths -to $port -path_delay max]
  set arrival [get_property $path arrival]
  if {$arrival > $worst} {
    set worst $arrival
    set worst_port [get_full_name $port]
  }
}
puts $report [format "result port from the clock pin: %.1f ps at %s, against %.1f ps" $worst $worst_port $budget]
close $report
