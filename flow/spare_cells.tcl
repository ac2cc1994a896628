set block [ord::get_db_block]
set db [ord::get_db]
set core [$block getCoreArea]
set tie_high [$db findMaster TIEHIx1_ASAP7_75t_R]
set tie_low [$db findMaster TIELOx1_ASAP7_75t_R]

# SPARE SET
# The kit has no plain two-input mux, so the set names AO22x1 for one: select on A1, its
# complement from a spare inverter on B1, data on A2 and B2. It keeps the sense of the data,
# which AOI22 would not.
set set_masters {}
foreach entry $::env(SPARE_SET) {
  lassign [split $entry :] name count
  set master [$db findMaster $name]
  if {$master eq "NULL"} {
    error "spare cell $name is not in the libraries"
  }
  for {set i 0} {$i < $count} {incr i} {
    lappend set_masters $master
  }
}

# KEEP-OUTS
# Macros, every placement blockage (soft ones too, which mark repeater sites) and the boxes
# of placement regions, whose cells the legalizer keeps to themselves.
set keep_out {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend keep_out [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keep_out [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend keep_out [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# ROWS
# Rows are cut around macros, the notch and the channels, so a spot that lies on rows
# throughout is also clear of those.
set row_spans {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
  set site_width [[$row getSite] getWidth]
  set row_height [$box dy]
}
set row_bottoms [lsort -integer [dict keys $row_spans]]

# CLUSTER SHAPE
# The set is laid out in lines of at most 2.16 um, ties first, so that the tie nets stay short.
set line_limit [ord::microns_to_dbu 2.16]
set layout {}
set x 0
set line 0
set span 0
foreach master [concat $tie_high $tie_low $set_masters] {
  if {$x > 0 && $x + [$master getWidth] > $line_limit} {
    set x 0
    incr line
  }
  lappend layout [list $master $x $line]
  incr x [$master getWidth]
  set span [expr {max($span, $x)}]
}
set lines [expr {$line + 1}]

proc spot_is_free {x y span lines row_height row_spans keep_out} {
  set top [expr {$y + $lines * $row_height}]
  set right [expr {$x + $span}]
  foreach box $keep_out {
    lassign $box left bottom box_right box_top
    if {$x < $box_right && $right > $left && $y < $box_top && $top > $bottom} {
      return 0
    }
  }
  for {set line 0} {$line < $lines} {incr line} {
    set bottom [expr {$y + $line * $row_height}]
    if {![dict exists $row_spans $bottom]} {
      return 0
    }
    set covered 0
    foreach piece [dict get $row_spans $bottom] {
      lassign $piece from to
      if {$from <= $x && $right <= $to} {
        set covered 1
        break
      }
    }
    if {!$covered} {
      return 0
    }
  }
  return 1
}

# REGIONS
lassign $::env(SPARE_REGIONS) columns rows
set region_width [expr {[$core dx] / $columns}]
set region_height [expr {[$core dy] / $rows}]
set x_step [expr {8 * $site_width}]
set created 0
set skipped {}
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set name "r${row}c${column}"
    set left [expr {[$core xMin] + $column * $region_width}]
    set bottom [expr {[$core yMin] + $row * $region_height}]
    set right [expr {$left + $region_width}]
    set top [expr {$bottom + $region_height}]
    set centre_x [expr {($left + $right) / 2.0}]
    set centre_y [expr {($bottom + $top) / 2.0}]

    # Free spots in the region, nearest to its centre first
    set candidates {}
    set first_x [expr {[$core xMin] + (($left - [$core xMin] + $site_width - 1) / $site_width) * $site_width}]
    foreach y $row_bottoms {
      if {$y < $bottom || $y + $lines * $row_height > $top} continue
      for {set x $first_x} {$x + $span <= $right} {incr x $x_step} {
        set distance [expr {hypot($x + $span / 2.0 - $centre_x, $y + $lines * $row_height / 2.0 - $centre_y)}]
        lappend candidates [list $distance $x $y]
      }
    }
    set spot {}
    foreach candidate [lsort -real -index 0 $candidates] {
      lassign $candidate distance x y
      if {[spot_is_free $x $y $span $lines $row_height $row_spans $keep_out]} {
        set spot [list $x $y]
        break
      }
    }
    if {$spot eq ""} {
      lappend skipped $name
      continue
    }
    lassign $spot spot_x spot_y

    # Tie cells and their nets
    set high_net [odb::dbNet_create $block "spare_${name}_tie_high"]
    set low_net [odb::dbNet_create $block "spare_${name}_tie_low"]
    set insts {}
    set counts {}
    foreach entry $layout {
      lassign $entry master offset line
      set kind [string tolower [lindex [split [$master getName] x] 0]]
      dict incr counts $kind
      set inst [odb::dbInst_create $block $master "spare_${name}_${kind}_[expr {[dict get $counts $kind] - 1}]"]
      set y [expr {$spot_y + $line * $row_height}]
      $inst setOrient [lindex [lindex [dict get $row_spans $y] 0] 2]
      $inst setLocation [expr {$spot_x + $offset}] $y
      $inst setPlacementStatus PLACED
      lappend insts $inst
      incr created

      if {$master eq $tie_high} {
        [$inst findITerm H] connect $high_net
        continue
      }
      if {$master eq $tie_low} {
        [$inst findITerm L] connect $low_net
        continue
      }
      # NAND inputs are tied high and all others low, each at its non-controlling value
      # where it has one, so that a fix can use a spare with one input still tied.
      set tie_net [expr {[string match NAND* [$master getName]] ? $high_net : $low_net}]
      foreach mterm [$master getMTerms] {
        if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] in {SIGNAL CLOCK}} {
          [$inst findITerm [$mterm getName]] connect $tie_net
        }
      }
    }

    # Repair must neither buffer the tie nets nor size or remove the gates. Flip-flops are
    # left free because the tree builder stops on a dont_touch register. Their clock pins are
    # tied low, so no clock reaches them.
    $high_net setDoNotTouch 1
    $low_net setDoNotTouch 1
    foreach inst $insts {
      if {![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
        $inst setDoNotTouch 1
      }
    }
  }
}

global_connect
puts "spares: $created cells in [expr {$rows * $columns - [llength $skipped]}] regions, none in [llength $skipped] ($skipped)"
