source [file join [file dirname [info script]] hold_path_parts.tcl]

# LOAD
# The clock tree database, timed as the flow's global-route stage times it before its repair:
# both corners in one session unless SCENES names one, the layer reserves of that stage, a
# global route and its parasitics. PATHS lists the chains of the routed layout (written by
# routed_hold_paths.tcl), whose ends are timed here without the buffers that came later.
require_env {DATABASE SDC RC_TCL LAYER_TCL SCENES HOLD_PATTERN HOLD_MARGIN PATHS OUTPUT}
set scenes $::env(SCENES)
foreach scene $scenes {
  require_env [list [string toupper $scene]_LIBS]
  require_files $::env([string toupper $scene]_LIBS)
}
require_files [list $::env(DATABASE) $::env(SDC) $::env(RC_TCL) $::env(LAYER_TCL) $::env(PATHS)]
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
if {[info commands at_mean_arrival] ne ""} {
  foreach clock [all_clocks] {
    set words [at_mean_arrival [get_name $clock]]
    if {[llength $words] == 4} {
      puts "port budgets of [get_name $clock] count from [get_full_name [lindex $words 3]]"
    }
  }
}
source $::env(LAYER_TCL)

# GLOBAL ROUTE
pin_access
global_route -congestion_iterations 30
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing

# ENDPOINTS UNDER THE MARGIN
# The same count as the repair's first line, to show that this session sees what it saw.
set margin $::env(HOLD_MARGIN)
set under {}
foreach scene $scenes {
  set paths [find_timing_paths -path_delay min -scenes $scene -slack_max $margin -group_path_count 100000 \
    -endpoint_path_count 1 -sort_by_slack]
  foreach path $paths {
    lappend under [get_full_name [get_property $path endpoint]]
  }
  set worst [expr {[llength $paths] ? [format %.3f [get_property [lindex $paths 0] slack]] : "none"}]
  puts "scene $scene: [llength $paths] endpoints under $margin ps, worst $worst"
}
puts "endpoints under $margin ps at any scene: [llength [lsort -unique $under]]"

# CHAIN ENDS
# A chain's ends are timed from its start to its end, and the end also by its own worst path.
# Hold buffers that stand already (from the repair after the tree) are taken out as in the
# routed layout.
proc start_object {name} {
  set port [get_ports -quiet $name]
  if {$port ne ""} {
    return $port
  }
  get_cells -of_objects [get_pins $name]
}

proc end_object {name} {
  set port [get_ports -quiet $name]
  if {$port ne ""} {
    return $port
  }
  get_pins $name
}

set hold [hold_buffers $::env(HOLD_PATTERN)]
set input [open $::env(PATHS)]
set header [split [gets $input] ,]
set output [open $::env(OUTPUT) w]
puts $output [join [concat head scene standing $parts_columns worst_start worst_slack] ,]
while {[gets $input line] >= 0} {
  set row [dict create {*}[concat {*}[lmap key $header value [split $line ,] { list $key $value }]]]
  set standing [llength [lmap member [dict get $row members] { expr {[dict exists $hold $member] ? 1 : [continue]} }]]
  set from [start_object [dict get $row start]]
  set to [end_object [dict get $row end]]
  foreach scene $scenes {
    set path [lindex [find_timing_paths -path_delay min -scenes $scene -from $from -to $to] 0]
    if {$path eq ""} {
      error "no hold path from [dict get $row start] to [dict get $row end] at $scene"
    }
    set parts [path_parts -scenes $scene -from $from -to $to]
    set worst [lindex [find_timing_paths -path_delay min -scenes $scene -to $to] 0]
    puts $output [join [concat [list [dict get $row head] $scene $standing] [parts_row $parts [hold_delay $path $hold]] \
      [list [get_full_name [get_property $worst startpoint]] [format %.3f [get_property $worst slack]]]] ,]
  }
}
close $input
close $output
