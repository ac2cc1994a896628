source [file join [file dirname [info script]] hold_path_parts.tcl]

# LOAD
# Both levels' final netlists linked flat, each slice copy with the slice SPEF under its own
# path, one corner a session, in the flow's mode unless MODE names another. PATHS lists the
# top's chains (written by routed_hold_paths.tcl on the top alone), which are timed here again
# from the same start, through the same first buffer, to the same end.
require_env {LIBS TOP SLICE TOP_NETLIST SLICE_NETLIST TOP_SPEF SLICE_SPEF SDC HOLD_PATTERN PATHS OUTPUT}
require_files [concat $::env(LIBS) $::env(TOP_NETLIST) $::env(SLICE_NETLIST) $::env(TOP_SPEF) $::env(SLICE_SPEF) \
  $::env(SDC) $::env(PATHS)]
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_verilog $::env(SLICE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design $::env(TOP)
set slices [lmap cell [get_cells -filter "ref_name == $::env(SLICE)" *] { get_full_name $cell }]
if {![llength $slices]} {
  error "no instance of $::env(SLICE) in $::env(TOP)"
}
read_spef $::env(TOP_SPEF)
foreach slice $slices {
  read_spef -path $slice $::env(SLICE_SPEF)
}
set ::clock_tree_built 1
if {[info exists ::env(MODE)] && $::env(MODE) ne "flow"} {
  set ::env(SIGNOFF_MODE) $::env(MODE)
} else {
  unset -nocomplain ::env(SIGNOFF_MODE)
}
read_sdc $::env(SDC)
# The slice constraints derate the SRAM, which has a typical view only, by 10% each way.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x64]
# Port loads set after a SPEF are timed wrongly until it is read again.
read_spef $::env(TOP_SPEF)
foreach clock [all_clocks] {
  set words [at_mean_arrival [get_name $clock]]
  if {[llength $words] == 4} {
    puts "port budgets of [get_name $clock] count from [get_full_name [lindex $words 3]]"
  }
}

# CHAINS
set hold [hold_buffers $::env(HOLD_PATTERN)]
if {![dict size $hold]} {
  error "no instance matches $::env(HOLD_PATTERN)"
}
set input [open $::env(PATHS)]
set header [split [gets $input] ,]
set output [open $::env(OUTPUT) w]
puts $output [join [concat head $parts_columns] ,]
while {[gets $input line] >= 0} {
  set row [dict create {*}[concat {*}[lmap key $header value [split $line ,] { list $key $value }]]]
  set head [dict get $row head]
  if {![dict exists $hold $head]} {
    error "no hold buffer $head in the flat design"
  }
  set through [input_pin [dict get $hold $head]]
  set end [dict get $row end]
  # A pin of a slice ends a path at the top alone, and flat the path runs on through it.
  set to [expr {[get_ports -quiet $end] ne "" ? [get_ports $end] : [get_pins $end]}]
  set ends [list -to $to]
  set path [lindex [find_timing_paths -path_delay min -through $through {*}$ends] 0]
  if {$path eq ""} {
    set ends [list -through $to]
    set path [lindex [find_timing_paths -path_delay min -through $through {*}$ends] 0]
  }
  if {$path eq ""} {
    error "no hold path through $head to $end"
  }
  set parts [path_parts -through $through {*}$ends]
  puts $output [join [concat [list $head] [parts_row $parts [hold_delay $path $hold]]] ,]
}
close $input
close $output
