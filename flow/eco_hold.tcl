# LOAD
# Both corners in one session, with the routed wires extracted, as the flow repairs them.
define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(DATABASE)
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $::env(RC_TCL)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

proc extract {} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(OUTPUT).spef
  read_spef $::env(OUTPUT).spef
  file delete $::env(OUTPUT).spef
}
extract

set margin $::env(ECO_HOLD_MARGIN)
set report [open $::env(REPORT) w]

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
puts $report [format "routed hold before the round: %s ps at slow, %s ps at fast, %d endpoints under %s ps" \
  [worst_hold slow] [worst_hold fast] [llength $before] $margin]
foreach end [lrange $before 0 49] {
  puts $report "  $end"
}
if {![llength $before]} {
  puts $report "no round needed, the routed database is kept"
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
remove_fillers
global_route -start_incremental
repair_timing -hold -hold_margin $margin -setup_margin 0 -verbose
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

# HOLD AFTER THE ROUND
extract
set after [under_margin $margin]
puts $report [format "round: %d nets routed again; hold after it: %s ps at slow, %s ps at fast, %d endpoints under %s ps" \
  $touched [worst_hold slow] [worst_hold fast] [llength $after] $margin]
close $report
write_db $::env(OUTPUT)
