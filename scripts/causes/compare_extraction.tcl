# LOAD
# One corner and one extraction a session, on the routed DEF, so that the constraints' mean
# clock arrival is taken on the wires that are timed, as sign-off takes it.
foreach lib $::env(LIBS) {
  read_liberty $lib
}
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

# LAYOUT TOOL EXTRACTION
# Given the rules file, the session extracts the DEF itself with the stock final report's
# commands. The kit's RC script goes first, as the stock flow loads it, because it also gives
# the metal and cut layers the resistance that the technology LEF lacks.
if {[info exists ::env(RCX_RULES)]} {
  source $::env(RC_TCL)
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(SPEF)
}
read_spef $::env(SPEF)
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $::env(MODE)
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
# Port loads set after a SPEF are timed wrongly until it is read again.
read_spef $::env(SPEF)

with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
foreach line [split $annotation \n] {
  set pin [get_pins -quiet [string trim $line]]
  if {$pin eq "" || [$pin net] eq "NULL"} continue
  if {[llength [get_pins -quiet -of_objects [$pin net] -filter "direction == input"]]} {
    error "[get_full_name $pin] drives loads and has no parasitics in $::env(SPEF)"
  }
}

# NET TOTALS
# Capacitance in fF, coupling included, and resistance in ohms, every resistor of the net added,
# read from the SPEF for the named nets. A net that the SPEF lacks is an error.
proc net_totals {spef names} {
  set wanted {}
  foreach name $names {
    dict set wanted $name 1
  }
  set ids {}
  set found {}
  set cap_unit 1.0
  set res_unit 1.0
  set net ""
  set resistors 0
  set handle [open $spef]
  while {[gets $handle line] >= 0} {
    if {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> value unit]} {
      set cap_unit [expr {$value * [dict get {FF 1.0 PF 1e3} [string toupper $unit]]}]
    } elseif {[regexp {^\*R_UNIT\s+(\S+)\s+(\S+)} $line -> value unit]} {
      set res_unit [expr {$value * [dict get {OHM 1.0 KOHM 1e3} [string toupper $unit]]}]
    } elseif {[regexp {^(\*\d+)\s+(\S+)$} $line -> id name]} {
      set name [string map {\\ {}} $name]
      if {[dict exists $wanted $name]} {
        dict set ids $id $name
      }
    } elseif {[regexp {^\*D_NET\s+(\S+)\s+(\S+)} $line -> id total]} {
      set name [expr {[dict exists $ids $id] ? [dict get $ids $id] : [string map {\\ {}} $id]}]
      set net [expr {[dict exists $wanted $name] ? $name : ""}]
      if {$net ne ""} {
        dict set found $net [list [expr {$total * $cap_unit}] 0.0]
      }
      set resistors 0
    } elseif {$net eq ""} {
      continue
    } elseif {[string match {\*RES*} $line]} {
      set resistors 1
    } elseif {[string match {\*END*} $line]} {
      set net ""
    } elseif {$resistors && [regexp {^\d+\s+\S+\s+\S+\s+(\S+)} $line -> ohms]} {
      lassign [dict get $found $net] cap res
      dict set found $net [list $cap [expr {$res + $ohms * $res_unit}]]
    }
  }
  close $handle
  foreach name $names {
    if {![dict exists $found $name]} {
      error "$spef has no net $name"
    }
  }
  return $found
}

proc path_nets {path} {
  set nets {}
  foreach point [get_property $path points] {
    set net [[get_property $point pin] net]
    if {$net ne "NULL"} {
      lappend nets [get_full_name $net]
    }
  }
  lsort -unique $nets
}

proc path_sums {nets totals} {
  set cap 0.0
  set res 0.0
  foreach net $nets {
    lassign [dict get $totals $net] net_cap net_res
    set cap [expr {$cap + $net_cap}]
    set res [expr {$res + $net_res}]
  }
  list $cap $res
}

proc design_pin {name} {
  set port [get_ports -quiet $name]
  if {[llength $port]} {
    return $port
  }
  set pin [get_pins -quiet $name]
  if {![llength $pin]} {
    error "no pin or port $name"
  }
  return $pin
}

set check $::env(CHECK)
set delay [dict get {setup max hold min} $check]
foreach clock [all_clocks] {
  puts [format "%s mean register arrival %.1f ps" [get_name $clock] [mean_clock_arrival [get_name $clock]]]
}
puts [format "worst %s slack %.1f ps on %s" $check [worst_slack -$delay] [file tail $::env(SPEF)]]

# WORST PATHS
# Without a path list the session picks the worst paths, one for each endpoint, and writes each
# with its pins, nets, slack and net totals.
if {![info exists ::env(PATHS)]} {
  set count $::env(COUNT)
  set picked {}
  foreach path [find_timing_paths -path_delay $delay -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
    set end [get_full_name [get_property $path endpoint]]
    if {[dict exists $picked $end]} continue
    dict set picked $end $path
    if {[dict size $picked] == $count} break
  }
  if {[dict size $picked] < $count} {
    error "only [dict size $picked] $check endpoints, where $count were asked for"
  }
  set all_nets {}
  dict for {end path} $picked {
    lappend all_nets {*}[path_nets $path]
  }
  set totals [net_totals $::env(SPEF) [lsort -unique $all_nets]]
  set output [open $::env(OUTPUT) w]
  dict for {end path} $picked {
    set nets [path_nets $path]
    set pins [lmap point [get_property $path points] { get_full_name [get_property $point pin] }]
    puts $output [list $end [lrange $pins 0 end-1] $nets [get_property $path slack] {*}[path_sums $nets $totals]]
  }
  close $output
  exit
}

# SAME PATHS
# Each listed path is timed again through the same pins, from its register or input port, and
# its nets are summed again.
set source [open $::env(PATHS)]
set listed [split [string trim [read $source]] \n]
close $source
set all_nets {}
foreach line $listed {
  lappend all_nets {*}[lindex $line 2]
}
set totals [net_totals $::env(SPEF) [lsort -unique $all_nets]]

set output [open $::env(OUTPUT) w]
puts $output [format "%-10s %-5s %-5s %-60s %9s %9s %7s %9s %9s %9s %9s %4s" level corner check endpoint \
  first_ps second_ps diff_ps first_fF second_fF first_ohm second_ohm nets]
foreach line $listed {
  lassign $line end pins nets first_slack first_cap first_res
  set start [design_pin [lindex $pins 0]]
  if {[llength [get_ports -quiet [lindex $pins 0]]]} {
    set from $start
    set pins [lrange $pins 1 end]
  } else {
    set from [get_cells -of_objects $start]
  }
  set through {}
  foreach pin $pins {
    lappend through -through [design_pin $pin]
  }
  set path [lindex [find_timing_paths -path_delay $delay -from $from {*}$through -to [design_pin $end]] 0]
  if {$path eq ""} {
    error "no $check path to $end through its pins"
  }
  if {[path_nets $path] ne $nets} {
    error "$end: the path's nets differ from the first session's"
  }
  set slack [get_property $path slack]
  lassign [path_sums $nets $totals] cap res
  puts $output [format "%-10s %-5s %-5s %-60s %9.1f %9.1f %7.1f %9.2f %9.2f %9.1f %9.1f %4d" $::env(LEVEL) \
    $::env(CORNER) $check $end $first_slack $slack [expr {$slack - $first_slack}] $first_cap $cap $first_res $res \
    [llength $nets]]
}
close $output
