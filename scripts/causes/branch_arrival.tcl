source [file join [file dirname [info script]] hold_path_parts.tcl]

# LOAD
# The top at one corner with that corner's slice view, from a stage's database. The wires come
# from placement as the tree stage estimates them, from the global routes, or from a SPEF.
require_env {LIBS DATABASE SDC CORNER PARASITICS INSERTION REPORT}
require_files [concat $::env(LIBS) $::env(DATABASE) $::env(SDC)]
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(DATABASE)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
switch -- $::env(PARASITICS) {
  placement {
    require_env RC_TCL
    source $::env(RC_TCL)
    if {[info exists ::env(CLOCK_WIRE_TCL)]} {
      source $::env(CLOCK_WIRE_TCL)
    }
    if {[info exists ::env(RCX_RULES)]} {
      set_extraction_rules_file $::env(RCX_RULES)
    }
    estimate_parasitics -placement
  }
  global_route {
    require_env RC_TCL
    source $::env(RC_TCL)
    estimate_parasitics -global_routing
  }
  spef {
    require_env SPEF
    read_spef $::env(SPEF)
  }
  default {
    error "PARASITICS is placement, global_route or spef, not $::env(PARASITICS)"
  }
}
# Derates off leaves each arrival at its nominal delay, where early and late meet.
set derates [expr {[info exists ::env(DERATES)] ? $::env(DERATES) : "on"}]
if {$derates eq "off"} {
  unset_timing_derate
}
set block [ord::get_db_block]

# Early and late arrival of the rising clock edge at a pin
proc window {pin} {
  with_output_to_variable text {report_arrival -digits 3 $pin}
  if {![regexp {\(lookup_clk \^\) r (-?\d[\d.]*):(-?\d[\d.]*)} $text -> early late]} {
    error "no rising lookup_clk arrival at [get_full_name $pin]"
  }
  list $early $late
}

proc middle {pin} {
  lassign [window $pin] early late
  expr {($early + $late) / 2}
}

proc mean {values} {
  if {![llength $values]} {
    error "mean of nothing"
  }
  expr {[tcl::mathop::+ 0.0 {*}$values] / [llength $values]}
}

# TOP REGISTERS
# All of them as the balancing step takes them (no blocks, no clock gates), and the key and
# result port registers apart.
set registers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} continue
  set pin [get_pins -quiet [$inst getName]/CLK]
  if {$pin eq ""} continue
  with_output_to_variable text {report_arrival -digits 3 $pin}
  if {![regexp {\(lookup_clk \^\) r} $text]} continue
  dict set registers [get_full_name [$pin instance]] [middle $pin]
}

proc port_registers {direction pattern} {
  set found {}
  foreach port [get_ports $pattern] {
    if {$direction eq "in"} {
      set pins [get_fanout -from $port -endpoints_only]
    } else {
      set pins [get_fanin -to $port -startpoints_only]
    }
    foreach pin $pins {
      if {[get_property $pin is_port]} continue
      set name [get_full_name [$pin instance]]
      if {[dict exists $::registers $name]} {
        dict set found $name [dict get $::registers $name]
      }
    }
  }
  if {![dict size $found]} {
    error "no register at $pattern"
  }
  return $found
}
set key [port_registers in {key0_* key1_*}]
set result [port_registers out {res0_* res1_*}]
set port [dict merge $key $result]

# SLICE CLOCK PINS
# Each copy's registers come the slice's mean register arrival after its clock pin, taken from
# pairs of clock pin slew and arrival at the pin's own slew. A single pair stands for an
# arrival that does not depend on the slew, as release 1.3's balancing step took it.
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst findITerm lookup_clk] ne "NULL"} {
    lappend slices [$inst getName]
  }
}
set slices [lsort -dictionary $slices]
set insertion $::env(INSERTION)
if {[llength $insertion] == 2} {
  lappend insertion [expr {[lindex $insertion 0] + 1}] [lindex $insertion 1]
}
if {[llength $insertion] < 4 || [llength $insertion] % 2} {
  error "INSERTION is pairs of slew and arrival, not $insertion"
}

proc insertion_at {slew} {
  set last [expr {[llength $::insertion] - 2}]
  for {set i 2} {$i < $last && [lindex $::insertion $i] < $slew} {incr i 2} {}
  lassign [lrange $::insertion [expr {$i - 2}] [expr {$i + 1}]] slew0 time0 slew1 time1
  expr {$time0 + ($time1 - $time0) * ($slew - $slew0) / ($slew1 - $slew0)}
}

proc pin_slew {pin} {
  with_output_to_variable text {report_slews -digits 3 $pin}
  if {![regexp {\^ (-?\d[\d.]*):(-?\d[\d.]*)} $text -> early late]} {
    error "no slew at [get_full_name $pin]"
  }
  expr {($early + $late) / 2}
}

# PATH PARTS
# Each clock pin's arrival split into the port's own drive, the delay cells in front of either
# side, the other clock cells (buffers and gates) and the wires between them, all taken midway
# between early and late.
proc driver_of {iterm} {
  set net [$iterm getNet]
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      return $other
    }
  }
  return ""
}

proc input_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getSigType] ni {POWER GROUND} && [$iterm getNet] ne "NULL"
        && [[$iterm getMTerm] getName] ni {ENA SE}} {
      return $iterm
    }
  }
  error "[$inst getName] has no clock input"
}

proc iterm_time {iterm} {
  middle [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

proc parts {iterm} {
  set result [dict create port 0.0 delay_cells 0 delay_ps 0.0 cells 0 cell_ps 0.0 wire_ps 0.0]
  set below [iterm_time $iterm]
  while {1} {
    set driver [driver_of $iterm]
    if {$driver eq ""} {
      set port [middle [get_ports lookup_clk]]
      dict set result port $port
      dict set result wire_ps [expr {[dict get $result wire_ps] + $below - $port}]
      return $result
    }
    set out [iterm_time $driver]
    dict set result wire_ps [expr {[dict get $result wire_ps] + $below - $out}]
    set inst [$driver getInst]
    set iterm [input_of $inst]
    set in [iterm_time $iterm]
    if {[string match clock_*_delay_* [$inst getName]]} {
      dict incr result delay_cells
      dict set result delay_ps [expr {[dict get $result delay_ps] + $out - $in}]
    } else {
      dict incr result cells
      dict set result cell_ps [expr {[dict get $result cell_ps] + $out - $in}]
    }
    set below $in
  }
}

proc group_parts {names} {
  set sums [dict create port 0.0 delay_cells 0 delay_ps 0.0 cells 0 cell_ps 0.0 wire_ps 0.0]
  foreach name $names {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
      error "no instance $name"
    }
    set iterm [$inst findITerm [expr {[[$inst getMaster] isBlock] ? "lookup_clk" : "CLK"}]]
    dict for {key value} [parts $iterm] {
      dict set sums $key [expr {[dict get $sums $key] + $value}]
    }
  }
  dict map {key value} $sums { expr {double($value) / [llength $names]} }
}

proc odb_names {group} {
  lmap name [dict keys $group] { get_name [get_cells $name] }
}

set report [open $::env(REPORT) w]
proc say {text} {
  puts $::report $text
  puts $text
}

say [format "%s, corner %s, parasitics %s%s, derates %s, slice insertion %s (slew ps, arrival ps)" \
  [file tail $::env(DATABASE)] $::env(CORNER) $::env(PARASITICS) \
  [expr {[info exists ::env(RCX_RULES)] && $::env(PARASITICS) eq "placement" ? " from the extraction rules" : ""}] \
  $derates $insertion]
say ""
say [format "%-24s %6s %8s %8s %8s %7s %6s %8s %6s %8s %8s" group count mean min max port delays "delay ps" cells "cell ps" "wire ps"]
foreach {label group} [list "top registers" $registers "key port registers" $key \
                         "result port registers" $result "port registers" $port] {
  set values [dict values $group]
  set split [group_parts [odb_names $group]]
  say [format "%-24s %6d %8.1f %8.1f %8.1f %7.1f %6.1f %8.1f %6.1f %8.1f %8.1f" $label [llength $values] [mean $values] \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [dict get $split port] [dict get $split delay_cells] \
    [dict get $split delay_ps] [dict get $split cells] [dict get $split cell_ps] [dict get $split wire_ps]]
}
say ""
say [format "%-10s %8s %8s %8s %8s %6s %8s %8s %10s" slice early late pin slew cells "cell ps" "wire ps" predicted]
set pins {}
set predictions {}
foreach slice $slices {
  set pin [get_pins $slice/lookup_clk]
  lassign [window $pin] early late
  set time [expr {($early + $late) / 2}]
  set slew [pin_slew $pin]
  set predicted [expr {$time + [insertion_at $slew]}]
  lappend pins $time
  lappend predictions $predicted
  set split [group_parts [list $slice]]
  say [format "%-10s %8.1f %8.1f %8.1f %8.1f %6d %8.1f %8.1f %10.1f" $slice $early $late $time $slew \
    [expr {int([dict get $split cells])}] [dict get $split cell_ps] [dict get $split wire_ps] $predicted]
}
set pin_mean [mean $pins]
set slice_mean [mean $predictions]
set top_mean [mean [dict values $registers]]
set port_mean [mean [dict values $port]]

# The key inputs count from the register that the constraints pick nearest the top's mean.
set reference [lindex [at_mean_arrival lookup_clk] end]
lassign [window $reference] reference_early reference_late
say ""
say [format "reference %s early %.1f late %.1f" [get_full_name $reference] $reference_early $reference_late]
say [format "summary %s %s %s %s top %.1f key %.1f result %.1f port %.1f pins %.1f slices %.1f lead %.1f port_lead %.1f reference_early %.1f" \
  [file tail $::env(DATABASE)] $::env(CORNER) $::env(PARASITICS) $derates $top_mean [mean [dict values $key]] \
  [mean [dict values $result]] $port_mean $pin_mean $slice_mean [expr {$top_mean - $slice_mean}] \
  [expr {$port_mean - $slice_mean}] $reference_early]
close $report
