# LOAD
# One corner a session, as sign-off times it. A SPEF, if given, replaces the wire estimate.
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(DATABASE)
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
read_sdc $::env(SDC)
source $::env(RC_TCL)
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# REGISTERS
# Clock gates and the slices are no sinks of the top's tree.
proc is_register {cell} {
  set master [get_property $cell ref_name]
  expr {![get_property $cell is_macro] && ![string match ICG* $master] && [get_property [get_lib_cells */$master] is_sequential]}
}

proc arrival {pin clock} {
  with_output_to_variable text {report_arrival -digits 3 $pin}
  if {![regexp "\\($clock \\^\\) r (-?\[\\d.\]+):(-?\[\\d.\]+)" $text -> early late]} {
    return ""
  }
  return [expr {($early + $late) / 2}]
}

proc clock_arrivals {clock} {
  set found {}
  foreach pin [all_registers -clock_pins] {
    set cell [$pin instance]
    if {![is_register $cell]} continue
    set time [arrival $pin $clock]
    if {$time ne ""} {
      dict set found [get_full_name $cell] $time
    }
  }
  return $found
}

# Registers that take an input port's data, or drive an output port, through logic alone.
proc port_registers {patterns} {
  set found {}
  foreach pattern $patterns {
    foreach port [get_ports -quiet $pattern] {
      if {[get_property $port direction] eq "input"} {
        set pins [get_fanout -from $port -endpoints_only]
      } else {
        set pins [get_fanin -to $port -startpoints_only]
      }
      foreach pin $pins {
        if {[get_property $pin is_port]} continue
        set cell [$pin instance]
        if {[is_register $cell]} {
          dict set found [get_full_name $cell] [get_full_name $port]
        }
      }
    }
  }
  return $found
}

set report [open $::env(REPORT) w]
set failures {}

proc say {text} {
  puts $::report $text
  puts $text
}

# PORT REGISTERS AGAINST THE MEAN
# Sign-off holds every register on a port path to the mean clock arrival of its clock, within
# 5% of the period or 30 ps, whichever is more.
set result_registers [port_registers $::env(RESULT_PORTS)]
set others [port_registers [concat $::env(PORTS) $::env(RESULT_PORTS)]]
say "corner $::env(CORNER)"
foreach clock [lmap clock [all_clocks] { get_name $clock }] {
  set arrivals [clock_arrivals $clock]
  if {![dict size $arrivals]} {
    lappend failures "$clock reaches no register"
    continue
  }
  set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
  set bar [expr {max(0.05 * [get_property [get_clocks $clock] period], 30.0)}]
  set offsets {}
  dict for {name port} $others {
    if {[dict exists $arrivals $name]} {
      lappend offsets [list [expr {[dict get $arrivals $name] - $mean}] $name $port]
    }
  }
  set over [lmap entry $offsets { if {abs([lindex $entry 0]) <= $bar} continue; set entry }]
  say [format "%-10s %5d registers, mean %6.1f ps; %d port registers, %d beyond %.1f ps" \
    $clock [dict size $arrivals] $mean [llength $offsets] [llength $over] $bar]
  if {[llength $offsets]} {
    set sorted [lsort -real -index 0 $offsets]
    foreach entry [list [lindex $sorted 0] [lindex $sorted end]] {
      lassign $entry offset name port
      say [format "           %+6.1f ps  %s (%s)" $offset $name $port]
    }
  }
  foreach entry [lrange $over 0 9] {
    lassign $entry offset name port
    lappend failures [format "%s is %+.1f ps from the mean of %s" $name $offset $clock]
  }
}

# RESULT REGISTERS
# The result outputs leave together, so the result registers must also lie within the spread
# limit of their own mean.
set arrivals [clock_arrivals $::env(CLOCK)]
set latencies {}
dict for {name port} $result_registers {
  if {![dict exists $arrivals $name]} {
    lappend failures "result register $name has no arrival of $::env(CLOCK)"
    continue
  }
  lappend latencies [list [dict get $arrivals $name] $name]
}
if {![llength $latencies]} {
  lappend failures "no result register found"
} else {
  set sorted [lsort -real -index 0 $latencies]
  set mean [expr {[tcl::mathop::+ {*}[lmap entry $latencies { lindex $entry 0 }]] / [llength $latencies]}]
  lassign [lindex $sorted 0] earliest earliest_name
  lassign [lindex $sorted end] latest latest_name
  say [format "result     %5d registers, mean %6.1f ps, %6.1f to %6.1f ps" [llength $latencies] $mean $earliest $latest]
  say "           earliest $earliest_name"
  say "           latest   $latest_name"
  foreach entry $sorted {
    lassign $entry latency name
    if {abs($latency - $mean) > $::env(SPREAD_LIMIT_PS)} {
      lappend failures [format "result register %s at %.1f ps, %+.1f ps from their mean" $name $latency [expr {$latency - $mean}]]
    }
  }
}
close $report

if {[llength $failures]} {
  puts "PORT SKEW FAILED at $::env(CORNER): [join [lrange $failures 0 9] {; }]"
  exit 1
}
puts "port registers within their limits at $::env(CORNER)"
