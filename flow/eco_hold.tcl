# LOAD
# Both corners in one session, as the flow repairs them, with the routed wires as OpenROAD
# extracts them, as sign-off does.
define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(DATABASE)
set ::clock_tree_built 1
source $::env(RC_TCL)
read_spef $::env(SPEF)
# The constraints are read on the wires, since their mean clock arrival depends on them.
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set margin $::env(ECO_HOLD_MARGIN)
set round $::env(ROUND)
set report [open $::env(REPORT) a]

proc worst_hold {corner} {
  set paths [find_timing_paths -path_delay min -scene $corner -group_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    error "no hold path at the $corner corner"
  }
  format %.2f [get_property [lindex $paths 0] slack]
}

proc under_margin {margin} {
  set ends {}
  foreach corner {slow fast} {
    foreach path [find_timing_paths -path_delay min -scene $corner -slack_max $margin \
                    -group_path_count 100000 -endpoint_path_count 1] {
      lappend ends [get_full_name [get_property $path endpoint]]
    }
  }
  return [lsort -unique $ends]
}

# HOLD AFTER ROUTING
set before [under_margin $margin]
puts $report [format "round %d, routed hold: %s ps at slow, %s ps at fast, %d endpoints under %s ps" \
  $round [worst_hold slow] [worst_hold fast] [llength $before] $margin]
foreach end [lrange $before 0 49] {
  puts $report "  $end"
}
if {![llength $before]} {
  puts $report "no repair needed, the routed database is kept"
  close $report
  exit
}

# ROUND
# Nets whose pins change or whose cells move lose their wires and are routed again.
set block [ord::get_db_block]
set pins_before {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  dict set pins_before [$net getName] [lsort [lmap iterm [$net getITerms] {
    list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
}
set places_before {}
set masters_before {}
foreach inst [$block getInsts] {
  dict set places_before [$inst getName] [$inst getLocation]
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}

# Standing cells are locked while the new and resized ones are legalized.
set hold_before [llength [get_cells -quiet hold*]]
remove_fillers
global_route -start_incremental
source $::env(HOLD_REPAIR_TCL)
repair_hold $margin
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters_before $name]
      && [dict get $masters_before $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

set touched 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  set pins [lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
  set moved 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![dict exists $places_before [$inst getName]]
        || [dict get $places_before [$inst getName]] ne [$inst getLocation]} {
      set moved 1
      break
    }
  }
  if {$moved || ![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr touched
  }
}
global_route -end_incremental
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -output_drc $::env(DRC_REPORT) -verbose 0
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

set added [expr {[llength [get_cells -quiet hold*]] - $hold_before}]
puts $report [format "round %d: %d hold buffers, %d nets routed again" $round $added $touched]
close $report
if {$added || $touched} {
  write_db $::env(OUTPUT)
}
