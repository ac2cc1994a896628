set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

proc to_dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# OUTLINE
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]
set slice_master [[ord::get_db] findMaster lpm_slice]
set slice_width [expr {[$slice_master getWidth] / double($dbu)}]
set slice_height [expr {[$slice_master getHeight] / double($dbu)}]
set channel $::env(TOP_CHANNEL)
set end_margin $::env(TOP_END_MARGIN)
set edge_margin $::env(TOP_EDGE_MARGIN)

set site_width 0.054
set row_height 0.27
set core [$block getCoreArea]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_y [expr {[$core yMin] / double($dbu)}]

# NOTCH
# The corner is rounded outward to the site and row grid, so that nothing of ours reaches
# into the parser's area.
set notch_x [expr {$core_x + floor((0.6 * $die_width - $core_x) / $site_width) * $site_width}]
set notch_y [expr {$core_y + ceil((0.45 * $die_height - $core_y) / $row_height) * $row_height}]
puts [format "Notch from x %.3f um and below y %.3f um" $notch_x $notch_y]

odb::dbBlockage_create $block [to_dbu $notch_x] 0 [$die xMax] [to_dbu $notch_y]
foreach layer [$tech getLayers] {
  if {[$layer getType] in {ROUTING CUT}} {
    odb::dbObstruction_create $block $layer [to_dbu $notch_x] 0 [$die xMax] [to_dbu $notch_y]
  }
}

# SLICES
# Lower row fills the leg with data running west, upper row fills the bar with data running
# east. Both rows face the spine with their R0 north edge.
set slice_places {
  u_slice0 lower 3 MY
  u_slice1 lower 2 MY
  u_slice2 lower 1 MY
  u_slice3 upper 1 MX
  u_slice4 upper 2 MX
  u_slice5 upper 3 MX
  u_slice6 upper 4 MX
  u_slice7 upper 5 MX
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "lpm_slice" && [$inst getName] ni $slice_places} {
    error "slice [$inst getName] has no place in the floorplan"
  }
}

# A copy flipped in x needs its left edge 0.216 um past the 0.432 um grid, and a copy flipped
# in y its bottom edge 1.08 um past the 2.16 um grid, for its pins to land on the top's tracks.
foreach {name row column orientation} $slice_places {
  set x [expr {$end_margin + ($column - 1) * ($slice_width + $channel)}]
  if {$orientation eq "MY"} {
    set x [expr {$x + 0.216}]
  }
  if {$row eq "lower"} {
    set y $edge_margin
  } else {
    set y [expr {$die_height - $edge_margin - $slice_height}]
  }
  if {$orientation eq "MX" && abs(fmod($y - 1.08, 2.16)) > 0.001 && abs(fmod($y - 1.08, 2.16) - 2.16) > 0.001} {
    error "$name at y $y um is off the 2.16 um grid of flipped slices"
  }
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  [$block findInst $name] setPlacementStatus LOCKED
}

# ROWS
# Rows stop ten sites short of the notch and start a row above it, so that no rail touches
# the blocked layers. The channels between neighbours carry the hop wires from pin to pin
# and get no rows.
proc cut_rows_at {blocked} {
  set block [ord::get_db_block]
  set core_left [[$block getCoreArea] xMin]
  foreach row [$block getRows] {
    set box [$row getBBox]
    set pieces [list [list [$box xMin] [$box xMax]]]
    foreach rect $blocked {
      lassign $rect left bottom right top
      if {[$box yMax] <= $bottom || [$box yMin] >= $top} {
        continue
      }
      set kept {}
      foreach piece $pieces {
        lassign $piece from to
        if {$to <= $left || $from >= $right} {
          lappend kept $piece
          continue
        }
        if {$from < $left} {
          lappend kept [list $from $left]
        }
        if {$to > $right} {
          lappend kept [list $right $to]
        }
      }
      set pieces $kept
    }
    if {$pieces eq [list [list [$box xMin] [$box xMax]]]} {
      continue
    }
    set name [$row getName]
    set site [$row getSite]
    set step [$site getWidth]
    set orient [$row getOrient]
    set y [lindex [$row getOrigin] 1]
    odb::dbRow_destroy $row
    set index 0
    foreach piece $pieces {
      lassign $piece from to
      set from [expr {$from + ($step - ($from - $core_left) % $step) % $step}]
      set sites [expr {($to - $from) / $step}]
      if {$sites > 0} {
        odb::dbRow_create $block ${name}_$index $site $from $y $orient HORIZONTAL $sites $step
        incr index
      }
    }
  }
}

set blocked [list [list [to_dbu [expr {$notch_x - 10 * $site_width}]] 0 [$die xMax] [to_dbu [expr {$notch_y + $row_height}]]]]
foreach {row columns} {lower {1 2} upper {1 2 3 4}} {
  if {$row eq "lower"} {
    set bottom $edge_margin
  } else {
    set bottom [expr {$die_height - $edge_margin - $slice_height}]
  }
  foreach column $columns {
    set left [expr {$end_margin + $column * $slice_width + ($column - 1) * $channel + ($row eq "lower" ? 0.216 : 0)}]
    lappend blocked [list [to_dbu $left] [to_dbu $bottom] [to_dbu [expr {$left + $channel}]] [to_dbu [expr {$bottom + $slice_height}]]]
  }
}
cut_rows_at $blocked

set leg_end [expr {$end_margin + 3 * $slice_width + 2 * $channel}]
if {$leg_end > $notch_x} {
  error "the lower row ends at $leg_end um, past the notch at $notch_x um"
}
set spine_bottom [expr {$edge_margin + $slice_height}]
set spine_top [expr {$die_height - $edge_margin - $slice_height}]
puts [format "Spine from y %.3f to %.3f um, %.3f um above the notch" $spine_bottom $spine_top [expr {$spine_top - $notch_y}]]

# REPEATER SITES
# The corner hop from u_slice2 to u_slice3 crosses the spine at its west end. Its repeaters
# are added by repair after placement, so the spine there is kept free of other logic by a
# soft blockage that placement honours and legalization does not.
set hop_width 48.0
set keep_free [odb::dbBlockage_create $block [$core xMin] [to_dbu $spine_bottom] \
  [to_dbu [expr {$end_margin + $hop_width}]] [to_dbu $spine_top]]
$keep_free setSoft

# RESULT PORT
# The results leave on the north edge straight above the clock pin, at the top of the channel
# between u_slice5 and u_slice6. Their registers are put right behind the pins after global
# placement. They are then no farther from the clock pin than the slices' clock pins are, so
# the balanced tree reaches them within its own insertion delay. In the north-east corner they
# would lie about 575 um from the clock pin.
set result_x [expr {$end_margin + 3 * $slice_width + 2.5 * $channel}]

# PINS
# Each pin is centred on a routing track of its layer, so that the router reaches it in the
# layer's own direction.
proc on_track {layer edge along} {
  set block [ord::get_db_block]
  set grid [$block findTrackGrid [[[ord::get_db] getTech] findLayer $layer]]
  set tracks [expr {$edge eq "west" ? [$grid getGridY] : [$grid getGridX]}]
  set origin [lindex $tracks 0]
  set pitch [expr {[lindex $tracks 1] - $origin}]
  set position [expr {$origin + round(([ord::microns_to_dbu $along] - $origin) / double($pitch)) * $pitch}]
  return [ord::dbu_to_microns $position]
}

proc place_edge {names layer edge from to position} {
  set count [llength $names]
  set step [expr {($to - $from) / ($count > 1 ? $count - 1 : 1)}]
  set depth 0.4
  set index 0
  foreach name $names {
    set along [on_track $layer $edge [expr {$from + $index * $step}]]
    switch $edge {
      south { place_pin -pin_name $name -layer $layer -location [list $along [expr {$position + $depth / 2}]] -pin_size [list 0.024 $depth] }
      north { place_pin -pin_name $name -layer $layer -location [list $along [expr {$position - $depth / 2}]] -pin_size [list 0.032 $depth] }
      west  { place_pin -pin_name $name -layer $layer -location [list [expr {$position + $depth / 2}] $along] -pin_size [list $depth 0.024] }
    }
    incr index
  }
}

proc bus_bits {pattern} {
  set bits {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend bits [$bterm getName]
    }
  }
  return [lsort -dictionary -decreasing $bits]
}

# Keys enter on the south-facing edge above the notch with the lanes interleaved bit by bit,
# which keeps the ingress lane swap short. The clock sits at the west end of that edge.
set key_pins {lookup_clk lookup_rst_n}
foreach field {valid addr net tag} {
  foreach bit0 [bus_bits key0_$field*] bit1 [bus_bits key1_$field*] {
    lappend key_pins $bit0 $bit1
  }
}
# The pins stand clear of the notch blockage by the wide-metal spacing of M5.
place_edge $key_pins M5 south [expr {$notch_x + 2.0}] [expr {$die_width - 4.0}] [expr {$notch_y + 0.096}]

# Results leave on the north edge above their registers.
set result_pins {}
foreach lane {0 1} {
  foreach field {valid tag next_hop hit corrected uncorrectable} {
    lappend result_pins {*}[bus_bits res${lane}_$field*]
  }
}
set result_span [expr {0.64 * ([llength $result_pins] - 1)}]
place_edge $result_pins M7 north [expr {$result_x - $result_span / 2}] [expr {$result_x + $result_span / 2}] $die_height

# The AHB-Lite slave, the fabric clock and the scan ports enter on the west edge of the spine.
set west_pins {}
foreach pattern {scan_en test_mode scan_in* scan_out* fabric_clk fabric_rst_n ahb_sel ahb_trans* ahb_write
                 ahb_size* ahb_ready ahb_addr* ahb_wdata* ahb_readyout ahb_resp ahb_rdata*} {
  lappend west_pins {*}[bus_bits $pattern]
}
set west_span [expr {0.48 * ([llength $west_pins] - 1)}]
set west_middle [expr {($spine_bottom + $spine_top) / 2}]
place_edge $west_pins M4 west [expr {$west_middle + $west_span / 2}] [expr {$west_middle - $west_span / 2}] 0.0

foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0} {
    error "port [$bterm getName] has no place on an edge"
  }
}
