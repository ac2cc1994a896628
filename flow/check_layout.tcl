# LOAD
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(DATABASE)
set block [ord::get_db_block]
set failures {}
set report [open $::env(REPORT) w]

# MACROS
# Each macro is fixed, inside the core, on the manufacturing grid, in a legal orientation
# and clear of the others.
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set core [$block getCoreArea]
set macros [lmap inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set inst
}]
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend failures "macro $name is off the manufacturing grid"
  }
  if {[$inst getOrient] ni {R0 MX MY R180}} {
    lappend failures "macro $name is turned [$inst getOrient]"
  }
  foreach other $macros {
    if {$other eq $inst || [$other getName] < $name} continue
    set them [$other getBBox]
    if {[$box xMin] < [$them xMax] && [$them xMin] < [$box xMax] && [$box yMin] < [$them yMax] && [$them yMin] < [$box yMax]} {
      lappend failures "macros $name and [$other getName] overlap"
    }
  }
}
puts $report "macros: [llength $macros] checked"

# SUPPLIES
# Every supply pin is on a net of its kind, and each supply net is one connected grid.
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [$iterm getSigType]
    if {$kind ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $kind} {
      incr open_pins
      if {$open_pins <= 10} {
        lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $kind net"
      }
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  if {[catch {check_power_grid -net [$net getName]} message]} {
    lappend failures "supply net [$net getName] is not one connected grid: $message"
  }
}
puts $report "supply pins not on their net: $open_pins"

# CONSTRAINTS
# Any message while the constraints are read (an object that matches nothing, above all)
# fails, as does an endpoint that no constraint reaches.
if {$::env(MODE) eq "flow"} {
  unset -nocomplain ::env(SIGNOFF_MODE)
} else {
  set ::env(SIGNOFF_MODE) $::env(MODE)
}
sta::redirect_string_begin
read_sdc $::env(SDC)
set messages [string trim [sta::redirect_string_end]]
if {$messages ne ""} {
  lappend failures "reading the constraints in mode $::env(MODE) said: $messages"
}
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay -loops
set unconstrained [string trim [sta::redirect_string_end]]
# An endpoint held constant by case analysis has nothing to time, and neither has one fed
# only by block outputs whose timing view gives them no arc. The slices hold their scan
# outputs low outside shift mode, and their views have no arc to them, so at the top the scan
# inputs of u_slice1 to u_slice7 are such. They are counted in the report. The clock pins of
# the spare flip-flops are tied low and go the same way as constant endpoints.
proc fed_by_arcless_blocks {pin} {
  set starts [get_fanin -to $pin -startpoints_only]
  if {![llength $starts]} {
    return 0
  }
  foreach start $starts {
    if {[sta::pin_sim_logic_value $start] in {0 1}} continue
    if {[get_property $start is_port] || [get_property $start direction] ne "output"} {
      return 0
    }
    if {![get_property [$start instance] is_macro] || [llength [get_timing_edges -to $start]]} {
      return 0
    }
  }
  return 1
}

set kept {}
set untimable {}
foreach line [split $unconstrained \n] {
  set name [string trim $line]
  if {[regexp {^\S+$} $name]} {
    set pin [get_pins -quiet $name]
    if {$pin ne "" && [sta::pin_sim_logic_value $pin] in {0 1}} continue
    set endpoint [expr {$pin ne "" ? $pin : [get_ports -quiet $name]}]
    if {$endpoint ne "" && [fed_by_arcless_blocks $endpoint]} {
      lappend untimable $name
      continue
    }
  }
  lappend kept $line
}
set unconstrained [string trim [join $kept \n]]
puts $report "endpoints fed only by block outputs without arcs, mode $::env(MODE): [llength $untimable]"
# Messages that the tool notes list as harmless, each with its reason, are left out.
if {[info exists ::env(LAYOUT_CHECK_ACCEPTED)]} {
  set kept {}
  foreach line [split $unconstrained \n] {
    set accepted 0
    foreach id $::env(LAYOUT_CHECK_ACCEPTED) {
      if {[string first $id $line] >= 0} {
        set accepted 1
      }
    }
    if {!$accepted} {
      lappend kept $line
    }
  }
  set unconstrained [string trim [join $kept \n]]
}
# A count of unconstrained endpoints or unclocked pins goes when all its pins went above.
set kept {}
foreach line [split $unconstrained \n] {
  if {[regexp {^Warning: There are \d+ (unconstrained endpoints|unclocked register/latch pins)\.$} [lindex $kept end]]
      && [regexp {^Warning: } $line]} {
    set kept [lreplace $kept end end]
  }
  lappend kept $line
}
if {[regexp {^Warning: There are \d+ (unconstrained endpoints|unclocked register/latch pins)\.$} [lindex $kept end]]} {
  set kept [lreplace $kept end end]
}
set unconstrained [string trim [join $kept \n]]
if {$unconstrained ne ""} {
  lappend failures "check_setup in mode $::env(MODE): [string range $unconstrained 0 2000]"
}

# TIMING
source $::env(RC_TCL)
estimate_parasitics -placement
puts $report "mode $::env(MODE)"
sta::redirect_string_begin
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
puts $report [string trim [sta::redirect_string_end]]
close $report
report_checks -path_delay max -group_path_count 20 -unique_paths_to_endpoint \
  -fields {fanout capacitance slew} -digits 1 > $::env(PATHS)

if {[llength $failures]} {
  puts "LAYOUT CHECK FAILED"
  foreach failure $failures {
    puts "  $failure"
  }
  exit 1
}
puts "layout check passed in mode $::env(MODE)"
