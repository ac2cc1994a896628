# LOAD
# Both levels' final netlists linked into one design, one corner a session, and each slice
# copy reads the slice SPEF under its own instance path.
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_verilog $::env(SLICE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design $::env(TOP)

set slices [lsort -dictionary [lmap cell [get_cells -filter "ref_name == $::env(SLICE)" *] { get_full_name $cell }]]
if {![llength $slices]} {
  error "no instance of $::env(SLICE) in $::env(TOP)"
}
read_spef $::env(TOP_SPEF)
foreach slice $slices {
  read_spef -path $slice $::env(SLICE_SPEF)
}
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
read_sdc $::env(SDC)
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */$::env(MACRO_CELL)]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */$::env(MACRO_CELL)]
# Port loads set after a SPEF are timed wrongly until it is read again.
read_spef $::env(TOP_SPEF)
set clock $::env(CLOCK)

# Early and late arrival of the rising edge's transition at the pin, or nothing
proc clock_window {pin} {
  with_output_to_variable text {report_arrival -digits 3 $pin}
  set number {(-?\d[\d.]*|---)}
  if {![regexp "\\($::clock \\^\\) r $number:$number f $number:$number" $text -> rise_early rise_late fall_early fall_late]} {
    return ""
  }
  if {$rise_early ne "---"} {
    return [list $rise_early $rise_late]
  }
  return [list $fall_early $fall_late]
}

proc clock_arrival {pin} {
  set window [clock_window $pin]
  expr {$window eq "" ? "" : ([lindex $window 0] + [lindex $window 1]) / 2}
}

proc mean {values} {
  expr {[tcl::mathop::+ 0.0 {*}$values] / [llength $values]}
}

# CLOCK PINS BY OWNER
# Clock gates are no sinks. Each clock pin goes to its slice copy, or to the top.
set registers {}
set spreads {}
set macros {}
foreach pin [all_registers -clock_pins] {
  set cell [$pin instance]
  set master [get_property $cell ref_name]
  if {[string match ICG* $master]} continue
  set window [clock_window $pin]
  if {$window eq ""} continue
  lassign $window early late
  set time [expr {($early + $late) / 2}]
  set name [get_full_name $cell]
  dict set spreads $name [expr {$late - $early}]
  set owner [lindex [split $name /] 0]
  if {$owner ni $slices} {
    set owner top
  }
  if {[string match $::env(MACRO_CELL) $master]} {
    dict set macros $owner $name $time
  } else {
    dict set registers $owner $name $time
  }
}
if {![dict exists $registers top]} {
  error "no $clock register in the top"
}

proc port_registers {slice direction patterns} {
  set found {}
  foreach pattern $patterns {
    set pins [get_pins -quiet $slice/$pattern]
    if {![llength $pins]} continue
    if {$direction eq "in"} {
      set ends [get_fanout -from $pins -endpoints_only]
    } else {
      set ends [get_fanin -to $pins -startpoints_only]
    }
    foreach pin $ends {
      if {[get_property $pin is_port]} continue
      set name [get_full_name [$pin instance]]
      if {[dict exists $::registers $slice $name]} {
        dict set found $name [dict get $::registers $slice $name]
      }
    }
  }
  return $found
}

# REPORT
set report [open $::env(REPORT) w]
proc say {text} {
  puts $::report $text
  puts $text
}

set top_mean [mean [dict values [dict get $registers top]]]
say [format "%s with %d copies of %s, corner %s, %s, flat" $::env(TOP) [llength $slices] $::env(SLICE) $::env(CORNER) $clock]
say [format "top registers: %d, mean arrival %.1f ps (midway between early and late, in ps)" \
  [dict size [dict get $registers top]] $top_mean]
say ""
say [format "%-10s %7s %9s %7s %7s %7s %8s %7s %7s %7s" \
  copy "pin" registers mean min max "in slice" macros capture launch]
set port_spreads {}
foreach slice $slices {
  set pin_time [clock_arrival [get_pins $slice/$::env(SLICE_CLOCK_PIN)]]
  if {$pin_time eq "" || ![dict exists $registers $slice] || ![dict exists $macros $slice]} {
    error "no clock arrival in $slice"
  }
  set times [dict values [dict get $registers $slice]]
  set capture [port_registers $slice in $::env(CAPTURE_PORTS)]
  set launch [port_registers $slice out $::env(LAUNCH_PORTS)]
  if {![dict size $capture] || ![dict size $launch]} {
    error "no port registers found in $slice"
  }
  say [format "%-10s %7.1f %9d %7.1f %7.1f %7.1f %8.1f %7.1f %7.1f %7.1f" $slice $pin_time [llength $times] \
    [mean $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [expr {[mean $times] - $pin_time}] \
    [mean [dict values [dict get $macros $slice]]] [mean [dict values $capture]] [mean [dict values $launch]]]
  dict set port_spreads $slice [list [lmap name [dict keys $capture] { dict get $spreads $name }] \
    [lmap name [dict keys $launch] { dict get $spreads $name }]]
}

# DERATE SPREAD
say ""
say "derate spread at the port registers of each copy, late minus early arrival (ps)"
say [format "%-10s %8s %7s %7s %7s %8s %7s %7s %7s" copy capture mean min max launch mean min max]
dict for {slice pair} $port_spreads {
  lassign $pair capture launch
  say [format "%-10s %8d %7.1f %7.1f %7.1f %8d %7.1f %7.1f %7.1f" $slice \
    [llength $capture] [mean $capture] [tcl::mathfunc::min {*}$capture] [tcl::mathfunc::max {*}$capture] \
    [llength $launch] [mean $launch] [tcl::mathfunc::min {*}$launch] [tcl::mathfunc::max {*}$launch]]
}
close $report
