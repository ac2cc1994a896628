set block [ord::get_db_block]
set db [ord::get_db]
set core [$block getCoreArea]
set tie_high [$db findMaster TIEHIx1_ASAP7_75t_R]
set tie_low [$db findMaster TIELOx1_ASAP7_75t_R]

# SPARE SETS
# The kit has no plain two-input mux, so the set names AO22x1 for one: select on A1, its
# complement from a spare inverter on B1, data on A2 and B2. It keeps the sense of the data,
# which AOI22 would not.
proc spare_masters {setting} {
  set masters {}
  foreach entry $setting {
    lassign [split $entry :] name count
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
      error "spare cell $name is not in the libraries"
    }
    for {set i 0} {$i < $count} {incr i} {
      lappend masters $master
    }
  }
  return $masters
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

# GROUP SHAPE
# A group is laid out in lines of at most 2.16 um, ties first, so that the tie nets stay short.
# The hook runs inside a proc of the flow, so the procs below take the floor as arguments.
proc group_shape {masters tie_high tie_low} {
  set line_limit [ord::microns_to_dbu 2.16]
  set layout {}
  set x 0
  set line 0
  set span 0
  foreach master [concat $tie_high $tie_low $masters] {
    if {$x > 0 && $x + [$master getWidth] > $line_limit} {
      set x 0
      incr line
    }
    lappend layout [list $master $x $line]
    incr x [$master getWidth]
    set span [expr {max($span, $x)}]
  }
  list $layout $span [expr {$line + 1}]
}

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

# The first free spot of a list of {cost x y}, cheapest first
proc first_free_spot {candidates span lines row_height row_spans keep_out} {
  foreach candidate [lsort -real -index 0 $candidates] {
    lassign $candidate cost x y
    if {[spot_is_free $x $y $span $lines $row_height $row_spans $keep_out]} {
      return [list $x $y]
    }
  }
  return {}
}

# A group of spares with its own tie cells at a spot, which no later group may take
proc place_group {name shape spot row_height row_spans keep_out_name} {
  upvar $keep_out_name keep_out
  set block [ord::get_db_block]
  lassign $shape layout span lines
  lassign $spot spot_x spot_y
  lappend keep_out [list $spot_x $spot_y [expr {$spot_x + $span}] [expr {$spot_y + $lines * $row_height}]]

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

    if {[$master getName] eq "TIEHIx1_ASAP7_75t_R"} {
      [$inst findITerm H] connect $high_net
      continue
    }
    if {[$master getName] eq "TIELOx1_ASAP7_75t_R"} {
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
  llength $insts
}

# REGIONS
set grid_shape [group_shape [spare_masters $::env(SPARE_SET)] $tie_high $tie_low]
lassign $grid_shape layout span lines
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
    set spot [first_free_spot $candidates $span $lines $row_height $row_spans $keep_out]
    if {$spot eq ""} {
      lappend skipped $name
      continue
    }
    incr created [place_group $name $grid_shape $spot $row_height $row_spans keep_out]
  }
}
puts "spares: $created cells in [expr {$rows * $columns - [llength $skipped]}] regions, none in [llength $skipped] ($skipped)"

# PORT GROUPS
# Each lane's port registers get groups of their own, so that a fix near them need not take
# the other lane's spares. Registers within SPARE_PORT_SPREAD of each other share a group,
# which goes to the free spot whose farthest register is nearest. Distances are Manhattan,
# between centres, as the spare lists measure them.
if {[info exists ::env(SPARE_PORT_REGISTERS)]} {
  set port_shape [group_shape [spare_masters $::env(SPARE_PORT_SET)] $tie_high $tie_low]
  lassign $port_shape layout span lines
  set spread [ord::microns_to_dbu $::env(SPARE_PORT_SPREAD)]
  set x_step [expr {4 * $site_width}]

  # The port buffers sit in the first 2.16 um inside the core edge, between pins and registers,
  # and a group there would push them away from their pins.
  set edge [ord::microns_to_dbu 2.16]

  # Registers by their RTL name, without the escapes and the suffix that synthesis adds
  set by_name {}
  foreach inst [$block getInsts] {
    dict set by_name [regsub {\$_[A-Z0-9_]+_$} [string map {\\ {}} [$inst getName]] {}] $inst
  }

  set port_created 0
  set port_groups 0
  for {set lane 0} {$lane < $::env(SPARE_PORT_LANES)} {incr lane} {
    set clusters {}
    foreach pattern $::env(SPARE_PORT_REGISTERS) {
      set register [string map [list "{lane}" $lane] $pattern]
      if {![dict exists $by_name $register]} {
        error "spare port register $register is not in the design"
      }
      set box [[dict get $by_name $register] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]

      # Join the first cluster whose every member lies within the spread
      set joined 0
      for {set index 0} {$index < [llength $clusters] && !$joined} {incr index} {
        set fits 1
        foreach member [lindex $clusters $index] {
          lassign $member name member_x member_y
          if {abs($x - $member_x) + abs($y - $member_y) > $spread} {
            set fits 0
          }
        }
        if {$fits} {
          lset clusters $index [concat [lindex $clusters $index] [list [list $register $x $y]]]
          set joined 1
        }
      }
      if {!$joined} {
        lappend clusters [list [list $register $x $y]]
      }
    }

    set letter 0
    foreach cluster $clusters {
      set xs [lmap member $cluster {lindex $member 1}]
      set ys [lmap member $cluster {lindex $member 2}]
      set left [expr {[tcl::mathfunc::min {*}$xs] - $spread}]
      set right [expr {[tcl::mathfunc::max {*}$xs] + $spread}]
      set bottom [expr {[tcl::mathfunc::min {*}$ys] - $spread}]
      set top [expr {[tcl::mathfunc::max {*}$ys] + $spread}]
      set first_x [expr {[$core xMin] + ((max($left, [$core xMin]) - [$core xMin]) / $site_width) * $site_width}]

      set candidates {}
      foreach y $row_bottoms {
        if {$y < $bottom || $y + $lines * $row_height > $top} continue
        if {$y < [$core yMin] + $edge || $y + $lines * $row_height > [$core yMax] - $edge} continue
        set group_y [expr {$y + $lines * $row_height / 2.0}]
        for {set x $first_x} {$x + $span <= $right} {incr x $x_step} {
          if {$x < [$core xMin] + $edge || $x + $span > [$core xMax] - $edge} continue
          set group_x [expr {$x + $span / 2.0}]
          set farthest 0
          set total 0
          foreach member $cluster {
            lassign $member name member_x member_y
            set distance [expr {abs($group_x - $member_x) + abs($group_y - $member_y)}]
            set farthest [expr {max($farthest, $distance)}]
            set total [expr {$total + $distance}]
          }
          lappend candidates [list [expr {$farthest + $total / 1000.0}] $x $y]
        }
      }
      set name "lane${lane}[format %c [expr {97 + $letter}]]"
      set spot [first_free_spot $candidates $span $lines $row_height $row_spans $keep_out]
      if {$spot eq ""} {
        error "spares: no free spot within $::env(SPARE_PORT_SPREAD) um of [lmap member $cluster {lindex $member 0}]"
      }
      incr port_created [place_group $name $port_shape $spot $row_height $row_spans keep_out]
      incr port_groups
      incr letter
      lassign $spot spot_x spot_y
      puts [format "spares: group %s at %.3f %.3f for %s" $name [ord::dbu_to_microns $spot_x] \
        [ord::dbu_to_microns $spot_y] [lmap member $cluster {lindex $member 0}]]
    }
  }
  puts "spares: $port_created cells in $port_groups port groups"
}

global_connect
