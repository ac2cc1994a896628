# LOAD
# The slice alone in the flow's mode, one corner a session, on its final database and SPEF.
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(DATABASE)
read_spef $::env(SPEF)
set ::clock_tree_built 1
unset -nocomplain ::env(SIGNOFF_MODE)
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
# Port loads set after a SPEF are timed wrongly until it is read again.
read_spef $::env(SPEF)

set corner $::env(CORNER)
set mean [mean_clock_arrival $::env(CLOCK) $corner]
if {$mean == 0} {
  error "no mean clock arrival of $::env(CLOCK) at $corner"
}

# HOP OUTPUT ARRIVALS
# The same columns as flat timing writes, then each edge's required time, from which the
# allowances that the constraints applied are read back. The arrivals are those of the worst
# path of each edge, because a pin's own arrival also holds scan_en's path to the scan
# outputs, which the flow's constraints set false.
set outputs [get_ports {out_* scan_out*}]
if {![llength $outputs]} {
  error "no hop output port"
}
set arrivals [open $::env(HOP_ARRIVALS) w]
puts $arrivals "# corner mode instance pin mean min_rise min_fall max_rise max_fall required_min_rise required_min_fall required_max_rise required_max_fall, in ps"
foreach port $outputs {
  set times {}
  set required {}
  foreach side {min max} {
    foreach edge {rise fall} {
      set path [lindex [find_timing_paths -${edge}_to $port -path_delay $side] 0]
      if {$path eq "" || [get_property [get_property $path startpoint] is_port]} {
        error "no $side path from a register to the $edge of [get_full_name $port]"
      }
      lappend times [get_property $path arrival]
      lappend required [get_property $path required]
    }
  }
  puts $arrivals [join [list $corner flow alone [get_full_name $port] $mean {*}$times {*}$required]]
}
close $arrivals
puts [format "%s: %d hop outputs, mean clock arrival %.2f ps" $corner [llength $outputs] $mean]
