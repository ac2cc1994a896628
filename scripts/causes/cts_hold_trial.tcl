source [file join [file dirname [info script]] hold_path_parts.tcl]

# LOAD
# The placed database as the flow's clock tree stage loads it, both corners in one session.
require_env {SLOW_LIBS FAST_LIBS DATABASE SDC RC_TCL PRE_CTS_TCL CTS_ARGS POST_CTS_TCL DONT_USE_CELLS
  HOLD_PATTERN REPAIR_ARGS BEFORE AFTER}
require_files [concat $::env(SLOW_LIBS) $::env(FAST_LIBS) $::env(DATABASE) $::env(SDC) $::env(RC_TCL) \
  $::env(PRE_CTS_TCL) $::env(POST_CTS_TCL)]
define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(DATABASE)
read_sdc $::env(SDC)
source $::env(RC_TCL)

# CLOCK TREE
source $::env(PRE_CTS_TCL)
repair_clock_inverters
set_dont_use $::env(DONT_USE_CELLS)
clock_tree_synthesis {*}$::env(CTS_ARGS)
estimate_parasitics -placement
detailed_placement
estimate_parasitics -placement

# REPAIR IN THE HOOK
# The hook after the tree calls the flow's repair helper. Here each call first writes every
# endpoint's hold slack at both scenes, then runs the repair with the arguments under trial,
# then writes each hold chain with its new and standing buffers, its start and its end.
set ::repair_call 0
proc repair_timing_helper {args} {
  incr ::repair_call
  set suffix [expr {$::repair_call > 1 ? "_$::repair_call" : ""}]
  set before [open [file rootname $::env(BEFORE)]$suffix.csv w]
  puts $before "end,slow,fast"
  set slacks {}
  foreach scene {slow fast} {
    foreach path [find_timing_paths -path_delay min -scenes $scene -slack_max 100 -group_path_count 1000000 \
                    -endpoint_path_count 1] {
      dict set slacks [get_full_name [get_property $path endpoint]] $scene [format %.3f [get_property $path slack]]
    }
  }
  dict for {end values} $slacks {
    puts $before "$end,[join [lmap scene {slow fast} { expr {[dict exists $values $scene] ? [dict get $values $scene] : 100} }] ,]"
  }
  close $before
  set standing [hold_buffers $::env(HOLD_PATTERN)]

  repair_timing {*}$::env(REPAIR_ARGS) {*}$args

  set hold [hold_buffers $::env(HOLD_PATTERN)]
  set after [open [file rootname $::env(AFTER)]$suffix.csv w]
  puts $after "head,new,standing,start,end,new_members"
  set added 0
  dict for {head members} [hold_chains $hold] {
    set fresh [lmap member $members { expr {[dict exists $standing $member] ? [continue] : $member} }]
    incr added [llength $fresh]
    set path [lindex [find_timing_paths -path_delay min -through [input_pin [dict get $hold $head]]] 0]
    set ends [expr {$path eq "" ? [list "" ""] : [list [get_full_name [get_property $path startpoint]] \
      [get_full_name [get_property $path endpoint]]]}]
    puts $after [join [concat [list $head [llength $fresh] [expr {[llength $members] - [llength $fresh]}]] $ends \
      [list [join $fresh " "]]] ,]
  }
  close $after
  puts "repair call $::repair_call, repair_timing $::env(REPAIR_ARGS) $args: $added hold buffers added"
}
source $::env(POST_CTS_TCL)
