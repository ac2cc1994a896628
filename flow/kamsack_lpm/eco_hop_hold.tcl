# LOAD
# The fast corner alone, where the output hold budget is read, with the slice's fast view and the
# routed wires as OpenROAD extracts them.
foreach lib $::env(FAST_LIBS) {
  read_liberty $lib
}
read_db $::env(DATABASE)
set ::clock_tree_built 1
source $::env(RC_TCL)
read_spef $::env(SPEF)
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set margin $::env(ECO_HOP_HOLD_MARGIN)
set report [open $::env(REPORT) a]

# SHORT OUTPUTS
# Slice outputs short of the output hold budget in any mode of the flat timing's hop parts, with
# the worst shortfall of each. Capture margins need delay on the top wire, which this stage does
# not add, so they are listed alone.
set short {}
set capture_short {}
foreach path $::env(PARTS) {
  set source [open $path]
  set rows 0
  foreach line [split [read $source] \n] {
    if {$line eq "" || [string match "#*" $line] || [lindex $line 0] eq "launch"} continue
    if {[llength $line] != 15} {
      error "$path: cannot read '$line'"
    }
    incr rows
    lassign $line launch port far - - - - - - - - launch_margin capture_margin
    if {$launch ne "top" && $launch_margin < 0} {
      set pin $launch/$port
      if {![dict exists $short $pin] || $launch_margin < [dict get $short $pin]} {
        dict set short $pin $launch_margin
      }
    }
    if {$capture_margin ne "-" && $capture_margin < 0} {
      lappend capture_short "$far $port $capture_margin"
    }
  }
  close $source
  if {!$rows} {
    error "$path holds no hop pin"
  }
}

puts $report [format "round %d: %d slice outputs short of the output hold budget" $::env(ROUND) [dict size $short]]
foreach entry [lsort -unique $capture_short] {
  puts $report "  capture short, not mended here: $entry"
}
if {![dict size $short]} {
  puts $report "no change, the routed database is kept"
  close $report
  exit
}

# LOAD SIZING
# A short output is slowed by a heavier load: its top buffer is swapped for the smallest buffer
# of the same threshold voltage whose input raises the pin's early arrival by the shortfall and
# the margin, as the slice's fast view reads it.
proc earliest {pin} {
  tcl::mathfunc::min [get_property $pin arrival_min_rise] [get_property $pin arrival_min_fall]
}

proc input_cap {lib_cell} {
  get_property [lindex [get_lib_pins -of_objects $lib_cell -filter "direction == input"] 0] capacitance
}

set block [ord::get_db_block]
set resized {}
dict for {name shortfall} $short {
  set pin [get_pins $name]
  set net [get_nets -of_objects $pin]
  set loads [get_pins -of_objects $net -filter "direction == input"]
  if {[llength $loads] != 1} {
    error "$name drives [llength $loads] loads, where the sizing takes one buffer"
  }
  set cell [get_cells -of_objects $loads]
  set master [get_lib_cells -of_objects $cell]
  if {![get_property $master is_buffer]} {
    error "$name drives [get_name $master], which is no buffer"
  }
  if {![regexp {_ASAP7_75t_[A-Z]+$} [get_name $master] flavour]} {
    error "[get_name $master] has no threshold voltage suffix"
  }

  set before [earliest $pin]
  set need [expr {-$shortfall + $margin}]
  set candidates {}
  foreach lib_cell [get_lib_cells *$flavour] {
    if {![get_property $lib_cell is_buffer] || [get_property $lib_cell dont_use]} continue
    if {[input_cap $lib_cell] <= [input_cap $master]} continue
    lappend candidates [list [input_cap $lib_cell] [get_name $lib_cell]]
  }

  set chosen ""
  foreach candidate [lsort -real -index 0 $candidates] {
    replace_cell $cell [lindex $candidate 1]
    set gain [expr {[earliest $pin] - $before}]
    if {$gain >= $need} {
      set chosen [lindex $candidate 1]
      break
    }
  }
  if {$chosen eq ""} {
    error [format "no buffer on %s gives the %.1f ps that %s needs" [get_full_name $net] $need $name]
  }
  dict set resized [get_full_name $cell] [get_full_name $net]
  puts $report [format "  %-24s %6.2f ps  %s %s -> %s, early arrival +%.2f ps in the view" $name $shortfall \
    [get_full_name $cell] [get_name $master] $chosen $gain]
}

# PLACEMENT
# Standing cells are locked while the resized ones are legalized.
set places_before {}
foreach inst [$block getInsts] {
  dict set places_before [$inst getName] [$inst getLocation]
}
remove_fillers
global_route -start_incremental
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $resized [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# ROUTING
# The nets of every resized or moved cell lose their wires and are routed again.
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $resized $name] || [dict get $places_before $name] ne [$inst getLocation]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
      }
    }
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -output_drc $::env(DRC_REPORT) -verbose 0
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

puts $report [format "round %d: %d buffers resized, %d nets routed again" $::env(ROUND) [dict size $resized] [dict size $touched]]
close $report
write_db $::env(OUTPUT)
