source [file join [file dirname [info script]] hold_path_parts.tcl]

# LOAD
# The clock tree database as the flow's global-route stage loads it, both corners in one
# session, with the layer reserves of that stage.
require_env {DATABASE SDC RC_TCL LAYER_TCL SCENES HOLD_PATTERN REPAIR_ARGS DONT_USE_CELLS BEFORE AFTER}
set scenes $::env(SCENES)
foreach scene $scenes {
  require_env [list [string toupper $scene]_LIBS]
  require_files $::env([string toupper $scene]_LIBS)
}
require_files [list $::env(DATABASE) $::env(SDC) $::env(RC_TCL) $::env(LAYER_TCL)]
define_corners {*}$scenes
foreach scene $scenes {
  foreach lib $::env([string toupper $scene]_LIBS) {
    read_liberty -corner $scene $lib
  }
}
read_db $::env(DATABASE)
set ::clock_tree_built 1
unset -nocomplain ::env(SIGNOFF_MODE)
read_sdc $::env(SDC)
source $::env(RC_TCL)
source $::env(LAYER_TCL)

# GLOBAL ROUTE
pin_access
global_route -congestion_iterations 30
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
set_dont_use $::env(DONT_USE_CELLS)
repair_design
estimate_parasitics -global_routing

# HOLD BEFORE THE REPAIR
# Every endpoint's hold slack at each scene, up to a bound well above any margin.
set before [open $::env(BEFORE) w]
puts $before "end,[join $scenes ,]"
set slacks {}
foreach scene $scenes {
  foreach path [find_timing_paths -path_delay min -scenes $scene -slack_max 100 -group_path_count 1000000 \
                  -endpoint_path_count 1] {
    dict set slacks [get_full_name [get_property $path endpoint]] $scene [format %.3f [get_property $path slack]]
  }
}
dict for {end values} $slacks {
  puts $before "$end,[join [lmap scene $scenes { expr {[dict exists $values $scene] ? [dict get $values $scene] : 100} }] ,]"
}
close $before
set standing [hold_buffers $::env(HOLD_PATTERN)]

# REPAIR
repair_timing {*}$::env(REPAIR_ARGS)

# CHAINS AFTER
# Each chain with its new and standing buffers and the endpoint of the worst path through its
# first buffer.
set hold [hold_buffers $::env(HOLD_PATTERN)]
set after [open $::env(AFTER) w]
puts $after "head,new,standing,end,new_members"
set added 0
dict for {head members} [hold_chains $hold] {
  set fresh [lmap member $members { expr {[dict exists $standing $member] ? [continue] : $member} }]
  incr added [llength $fresh]
  set path [lindex [find_timing_paths -path_delay min -through [input_pin [dict get $hold $head]]] 0]
  set end [expr {$path eq "" ? "" : [get_full_name [get_property $path endpoint]]}]
  puts $after [join [list $head [llength $fresh] [expr {[llength $members] - [llength $fresh]}] $end [join $fresh " "]] ,]
}
close $after
puts "repair_timing $::env(REPAIR_ARGS): $added hold buffers added"
