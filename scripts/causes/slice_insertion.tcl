source [file join [file dirname [info script]] hold_path_parts.tcl]

# LOAD
# The routed slice alone at one corner, read as its timing view is written: from the
# constraints without the input driver, in the flow's mode.
require_env {LIBS DATABASE SPEF SDC CORNER VIEW PIN_SLEWS DRIVER REPORT}
require_files [concat $::env(LIBS) $::env(DATABASE) $::env(SPEF) $::env(SDC) $::env(VIEW)]
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(DATABASE)
set ::clock_tree_built 1
unset -nocomplain ::env(SIGNOFF_MODE)
read_sdc $::env(SDC)
read_spef $::env(SPEF)
set_propagated_clock [all_clocks]
set clock_port [get_ports lookup_clk]

# REGISTERS
# The set that the view's clock report averages: edge-triggered sinks on the rising edge, no
# macros and no clock gates. The timer does not take the SRAMs for macros, so their clock pins
# stay in the set.
set registers {}
set srams 0
foreach pin [all_registers -rise_clock lookup_clk -edge_triggered -clock_pins] {
  set cell [$pin instance]
  if {[get_property $cell is_macro]} continue
  if {1 in [lmap out [get_pins -of_objects $cell -filter "direction == output"] { sta::is_clock $out }]} continue
  lappend registers $pin
  if {[string match fakeram* [get_property $cell ref_name]]} {
    incr srams
  }
}
if {![llength $registers]} {
  error "no register on lookup_clk"
}

proc register_mean {} {
  set total 0.0
  foreach pin $::registers {
    with_output_to_variable text {report_arrival -digits 4 $pin}
    if {![regexp {\(lookup_clk \^\) r (-?\d[\d.]*):(-?\d[\d.]*)} $text -> early late]} {
      error "no rising lookup_clk arrival at [get_full_name $pin]"
    }
    set total [expr {$total + ($early + $late) / 2}]
  }
  expr {$total / [llength $::registers]}
}

# VIEW ARCS
# The view gives the clock pin a min_clock_tree_path and a max_clock_tree_path arc, each a table
# of the rising delay against the slew at the pin.
proc view_text {} {
  set file [open $::env(VIEW)]
  set text [read $file]
  close $file
  return $text
}

proc view_table {kind} {
  set text [view_text]
  set at [string first {pin("lookup_clk")} $text]
  if {$at < 0} {
    error "no lookup_clk pin in $::env(VIEW)"
  }
  set pattern [string map [list KIND $kind] {timing_type : KIND;\s*cell_rise\((\w+)\) \{\s*values\("([^"]*)"\)}]
  if {![regexp $pattern [string range $text $at end] -> template values]} {
    error "no $kind arc at lookup_clk in $::env(VIEW)"
  }
  set pattern [string map [list TEMPLATE $template] {lu_table_template\(TEMPLATE\) \{[^\}]*index_1\("([^"]*)"\)}]
  if {![regexp $pattern $text -> index]} {
    error "no template $template in $::env(VIEW)"
  }
  list [split $index ,] [split $values ,]
}

proc view_capacitance {} {
  if {![regexp {pin\("lookup_clk"\) \{[^\}]*?capacitance : ([\d.]+);} [view_text] -> value]} {
    error "no lookup_clk capacitance in $::env(VIEW)"
  }
  return $value
}

proc interpolate {table slew} {
  lassign $table index values
  for {set i 1} {$i < [llength $index] - 1 && [lindex $index $i] < $slew} {incr i} {}
  set x0 [lindex $index [expr {$i - 1}]]
  set x1 [lindex $index $i]
  set y0 [lindex $values [expr {$i - 1}]]
  set y1 [lindex $values $i]
  expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}
}
set min_arc [view_table min_clock_tree_path]
set max_arc [view_table max_clock_tree_path]

# INSERTION
# The mean register arrival for each slew at the clock pin, and with the slice's own input
# driver, each with the 5% derates and without them.
set report [open $::env(REPORT) w]
proc say {text} {
  puts $::report $text
  puts $text
}
say [format "%s, corner %s, %d sinks (%d of them SRAMs), clock pin capacitance %.3f fF in the view" \
  [file tail $::env(DATABASE)] $::env(CORNER) [llength $registers] $srams [view_capacitance]]
say [format "mean_clock_arrival as read %.1f ps" [mean_clock_arrival lookup_clk]]
say ""
say [format "%-28s %9s %9s %10s %10s" "clock pin" "derated" "nominal" "view min" "view max"]
foreach slew $::env(PIN_SLEWS) {
  set_input_transition $slew $clock_port
  set derated [register_mean]
  unset_timing_derate
  set nominal [register_mean]
  set_timing_derate -early 0.95
  set_timing_derate -late 1.05
  say [format "%-28s %9.1f %9.1f %10.1f %10.1f" "slew $slew ps" $derated $nominal \
    [interpolate $min_arc $slew] [interpolate $max_arc $slew]]
}
set_driving_cell -lib_cell $::env(DRIVER) -pin Y $clock_port
set derated [register_mean]
unset_timing_derate
set nominal [register_mean]
say [format "%-28s %9.1f %9.1f" "driven by $::env(DRIVER)" $derated $nominal]
close $report
