# LOAD
# One corner and one mode a session, as sign-off times them, on the final layout and its SPEF.
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(DATABASE)
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $::env(MODE)
read_sdc $::env(SDC)
source $::env(RC_TCL)
read_spef $::env(SPEF)

# PATHS TO THE CHANGED REGISTERS
# Every path into each named register's D pin, one line for each start point, with its
# worst setup and hold slack.
set report [open $::env(REPORT) w]
set count 0
foreach register $::env(REGISTERS) {
  set pin [get_pins -quiet "$register/D"]
  if {[llength $pin] != 1} {
    error "no D pin on $register"
  }
  foreach check {max min} {
    set paths [find_timing_paths -path_delay $check -to $pin -group_path_count 1000 -endpoint_path_count 1000 \
      -unique_paths_to_endpoint -sort_by_slack]
    if {![llength $paths]} {
      error "no $check path to $register/D"
    }
    set seen {}
    foreach path $paths {
      set start [get_full_name [get_property $path startpoint]]
      if {[dict exists $seen $start]} continue
      dict set seen $start 1
      set through {}
      foreach point [get_property $path points] {
        set cell [[get_property $point pin] instance]
        set name [get_full_name $cell]
        if {[string match spare_* $name] && $name ni $through} {
          lappend through $name
        }
      }
      puts $report [format "%-6s %-5s %-5s %-44s %-44s %8.1f  %s" $::env(CORNER) $::env(MODE) \
        [expr {$check eq "max" ? "setup" : "hold"}] $register $start [get_property $path slack] \
        [expr {[llength $through] ? [join $through ,] : "-"}]]
      incr count
    }
  }
}
close $report
puts "ECO PATHS: $count paths to [llength $::env(REGISTERS)] registers at $::env(CORNER) in $::env(MODE)"
