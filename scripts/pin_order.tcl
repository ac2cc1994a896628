read_db $::env(DATABASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# OUTLINE
set outline {}
set file [open $::env(OUTLINE)]
foreach line [split [string trim [read $file]] \n] {
  lassign $line x y
  lappend outline [list [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]]
}
close $file
set width [tcl::mathfunc::max {*}[lmap point $outline {lindex $point 0}]]
set height [tcl::mathfunc::max {*}[lmap point $outline {lindex $point 1}]]

# ORIENTATIONS
# A placed copy is mirrored within its own bounding box: in MY about its vertical axis, in
# MX about its horizontal axis.
proc flip {orientation x y} {
  global width height
  switch $orientation {
    R0 { return [list $x $y] }
    MY { return [list [expr {$width - $x}] $y] }
    MX { return [list $x [expr {$height - $y}]] }
    R180 { return [list [expr {$width - $x}] [expr {$height - $y}]] }
  }
  error "unknown orientation $orientation"
}

proc flip_outline {orientation outline} {
  set points [lmap point $outline {flip $orientation {*}$point}]
  if {$orientation in {MY MX}} {
    set points [lreverse $points]
  }
  return $points
}

# Edges of a counter-clockwise outline as {facing coordinate from to}, where the interior
# lies to the left of each edge.
proc outline_edges {outline} {
  set edges {}
  foreach point $outline next [concat [lrange $outline 1 end] [lrange $outline 0 0]] {
    lassign $point x1 y1
    lassign $next x2 y2
    if {$y1 == $y2} {
      lappend edges [list [expr {$x2 > $x1 ? "south" : "north"}] $y1 [expr {min($x1, $x2)}] [expr {max($x1, $x2)}]]
    } else {
      lappend edges [list [expr {$y2 > $y1 ? "east" : "west"}] $x1 [expr {min($y1, $y2)}] [expr {max($y1, $y2)}]]
    }
  }
  return $edges
}

# The edge that a signal pin lies on, or "area" for one on none. A pin may stand off its edge
# by up to half a micron, as the top's key pins stand clear of the notch's blockage. A pin
# near a corner goes to the nearer edge.
proc pin_edge {edges left bottom right top} {
  global dbu
  set centre_x [expr {($left + $right) / 2.0}]
  set centre_y [expr {($bottom + $top) / 2.0}]
  set nearest {area {}}
  set nearest_gap [expr {0.5 * $dbu}]
  foreach edge $edges {
    lassign $edge facing at from to
    switch $facing {
      south { set gap [expr {$centre_x > $from && $centre_x < $to ? $bottom - $at : -1}] }
      north { set gap [expr {$centre_x > $from && $centre_x < $to ? $at - $top : -1}] }
      west { set gap [expr {$centre_y > $from && $centre_y < $to ? $left - $at : -1}] }
      east { set gap [expr {$centre_y > $from && $centre_y < $to ? $at - $right : -1}] }
    }
    if {$gap >= 0 && $gap <= $nearest_gap} {
      set nearest [expr {$gap == $nearest_gap && [lindex $nearest 0] ne "area" ? {area {}} : [list $facing $at]}]
      set nearest_gap $gap
    }
  }
  return $nearest
}

# PINS
# Supply pins are straps across the face of the block and are listed as area pins.
set orientations [expr {[info exists ::env(ORIENTATIONS)] ? $::env(ORIENTATIONS) : {}}]
set rows {}
foreach bterm [$block getBTerms] {
  set use [string tolower [$bterm getSigType]]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set row [dict create pin [$bterm getName] direction [string tolower [$bterm getIoType]] use $use \
        layer [[$box getTechLayer] getName]]
      foreach orientation [concat R0 $orientations] {
        lassign [flip $orientation [$box xMin] [$box yMin]] x1 y1
        lassign [flip $orientation [$box xMax] [$box yMax]] x2 y2
        set left [expr {min($x1, $x2)}]
        set right [expr {max($x1, $x2)}]
        set bottom [expr {min($y1, $y2)}]
        set top [expr {max($y1, $y2)}]
        if {$use in {power ground}} {
          lassign {area {}} facing at
        } else {
          lassign [pin_edge [outline_edges [flip_outline $orientation $outline]] $left $bottom $right $top] facing at
        }
        set centre_x [expr {($left + $right) / 2.0}]
        set centre_y [expr {($bottom + $top) / 2.0}]
        dict set row $orientation [dict create edge $facing at $at x $centre_x y $centre_y \
          along [expr {$facing in {north south} ? $centre_x : $centre_y}]]
      }
      lappend rows $row
    }
  }
}

# ORDER
# Pins are counted along each edge from its west or south end.
foreach orientation [concat R0 $orientations] {
  set groups {}
  set index 0
  foreach row $rows {
    set place [dict get $row $orientation]
    dict lappend groups [list [dict get $place edge] [dict get $place at]] [list [dict get $place along] $index]
    incr index
  }
  dict for {edge members} $groups {
    set order 1
    foreach member [lsort -real -index 0 $members] {
      set index [lindex $member 1]
      set row [lindex $rows $index]
      dict set row $orientation order [expr {[lindex $edge 0] eq "area" ? "" : $order}]
      lset rows $index $row
      incr order
    }
  }
}

# TABLE
proc microns {value} {
  global dbu
  if {$value eq ""} {
    return ""
  }
  return [format "%.3f" [expr {$value / double($dbu)}]]
}

set file [open $::env(TABLE) w]
set header {pin direction use layer edge edge_at_um x_um y_um order}
foreach orientation $orientations {
  lappend header edge_$orientation order_$orientation
}
puts $file [join $header ,]
foreach row [lsort -command {apply {{a b} {
    set first [dict get $a R0]
    set second [dict get $b R0]
    set by_edge [string compare "[dict get $first edge] [dict get $first at]" "[dict get $second edge] [dict get $second at]"]
    if {$by_edge != 0} {
      return $by_edge
    }
    expr {[dict get $first along] < [dict get $second along] ? -1 : ([dict get $first along] > [dict get $second along] ? 1 : 0)}
  }}} $rows] {
  set place [dict get $row R0]
  set fields [list [dict get $row pin] [dict get $row direction] [dict get $row use] [dict get $row layer] \
    [dict get $place edge] [microns [dict get $place at]] [microns [dict get $place x]] [microns [dict get $place y]] \
    [dict get $place order]]
  foreach orientation $orientations {
    set flipped [dict get $row $orientation]
    lappend fields [dict get $flipped edge] [dict get $flipped order]
  }
  puts $file [join $fields ,]
}
close $file

set counts {}
foreach row $rows {
  dict incr counts [dict get $row R0 edge]
}
puts "[$block getName]: [llength $rows] pin shapes, by edge: $counts"
