# LOAD
# One corner a session, on the SPEF that OpenROAD extracts, which the hold rounds and sign-off
# also read. The flow's mode has no SIGNOFF_MODE.
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(DATABASE)
read_spef $::env(SPEF)
set ::clock_tree_built 1
set mode $::env(MODE)
if {$mode eq "flow"} {
  unset -nocomplain ::env(SIGNOFF_MODE)
} else {
  set ::env(SIGNOFF_MODE) $mode
}
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
# Port loads set after a SPEF are timed wrongly until it is read again.
read_spef $::env(SPEF)

# ANNOTATION
# A SPEF of another layout, or one cut short, leaves loaded nets without wires.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated {}
foreach line [split $annotation \n] {
  set pin [get_pins -quiet [string trim $line]]
  if {$pin eq "" || [$pin net] eq "NULL"} continue
  if {[llength [get_pins -quiet -of_objects [$pin net] -filter "direction == input"]]} {
    lappend unannotated [get_full_name $pin]
  }
}
if {[llength $unannotated]} {
  error "[llength $unannotated] loaded drivers have no parasitics in $::env(SPEF), first [lindex $unannotated 0]"
}

# SLACK
set report [open $::env(REPORT) a]
set periods [lmap clock [all_clocks] { format "%s %.1f ps" [get_name $clock] [get_property $clock period] }]
puts $report "$mode mode, $::env(CORNER) corner, [file tail $::env(SPEF)], [join $periods {, }]"
foreach check $::env(CHECKS) {
  set delay [dict get {setup max hold min} $check]
  set paths [find_timing_paths -path_delay $delay -group_path_count 5 -endpoint_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    error "no $check path at the $::env(CORNER) corner in $mode mode"
  }
  puts $report [format "  %-5s worst %8.1f ps  total %10.1f ps" $check [worst_slack -$delay] [total_negative_slack -$delay]]
  set ends {}
  foreach path $paths {
    set end [get_full_name [get_property $path endpoint]]
    if {[dict exists $ends $end]} continue
    dict set ends $end 1
    puts $report [format "    %8.1f ps  %s" [get_property $path slack] $end]
    if {[dict size $ends] == 5} break
  }
}
close $report
