source [file join [file dirname [info script]] hold_path_parts.tcl]

# LOAD
# One corner a session, with the SPEF, in the flow's own mode, as the hold buffer report reads
# the final layout.
require_env {LIBS DATABASE SPEF SDC RC_TCL HOLD_PATTERN OUTPUT}
require_files [concat $::env(LIBS) $::env(DATABASE) $::env(SPEF) $::env(SDC) $::env(RC_TCL)]
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(DATABASE)
set ::clock_tree_built 1
unset -nocomplain ::env(SIGNOFF_MODE)
read_sdc $::env(SDC)
source $::env(RC_TCL)
if {[info commands at_mean_arrival] ne ""} {
  foreach clock [all_clocks] {
    set words [at_mean_arrival [get_name $clock]]
    if {[llength $words] == 4} {
      puts "port budgets of [get_name $clock] count from [get_full_name [lindex $words 3]]"
    }
  }
}
read_spef $::env(SPEF)

# CHAINS
set hold [hold_buffers $::env(HOLD_PATTERN)]
if {![dict size $hold]} {
  error "no instance matches $::env(HOLD_PATTERN)"
}
set chains [hold_chains $hold]

# WORST PATH OF EACH CHAIN
set output [open $::env(OUTPUT) w]
puts $output [join [concat head count members start end $parts_columns] ,]
set unconstrained 0
dict for {head members} $chains {
  set through [input_pin [dict get $hold $head]]
  set path [lindex [find_timing_paths -path_delay min -through $through] 0]
  if {$path eq ""} {
    incr unconstrained
    continue
  }
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  set parts [path_parts -through $through -to [get_property $path endpoint]]
  puts $output [join [concat [list $head [llength $members] [join $members " "] $start $end] \
    [parts_row $parts [hold_delay $path $hold]]] ,]
}
close $output
puts "[dict size $hold] hold buffers in [dict size $chains] chains, $unconstrained chains unconstrained"
