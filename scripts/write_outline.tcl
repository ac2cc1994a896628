read_db $::env(DATABASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# NOTCH
# The tools take the die as its bounding box, and a notch that belongs to a neighbour is a
# hard placement blockage in one corner of it. Each such blockage is cut out of the outline.
set left [$die xMin]
set bottom [$die yMin]
set right [$die xMax]
set top [$die yMax]
set corners [list [list $left $bottom] [list $right $bottom] [list $right $top] [list $left $top]]
set notches {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    continue
  }
  set box [$blockage getBBox]
  set x_edge [expr {[$box xMin] == $left ? [$box xMax] : ([$box xMax] == $right ? [$box xMin] : "")}]
  set y_edge [expr {[$box yMin] == $bottom ? [$box yMax] : ([$box yMax] == $top ? [$box yMin] : "")}]
  if {$x_edge eq "" || $y_edge eq "" || [$box dx] >= [$die dx] || [$box dy] >= [$die dy]} {
    continue
  }
  set corner [list [expr {$x_edge == [$box xMax] ? $left : $right}] [expr {$y_edge == [$box yMax] ? $bottom : $top}]]
  dict set notches $corner [list $x_edge $y_edge]
}

# OUTLINE
# Corners run counter-clockwise from the lower left. A cut corner becomes three corners: one
# on the edge that arrives, the inner corner and one on the edge that leaves.
set outline {}
foreach corner $corners index {0 1 2 3} {
  if {![dict exists $notches $corner]} {
    lappend outline $corner
    continue
  }
  lassign $corner x y
  lassign [dict get $notches $corner] x_edge y_edge
  if {$index % 2 == 1} {
    lappend outline [list $x_edge $y] [list $x_edge $y_edge] [list $x $y_edge]
  } else {
    lappend outline [list $x $y_edge] [list $x_edge $y_edge] [list $x_edge $y]
  }
}

set file [open $::env(OUTLINE) w]
foreach point $outline {
  lassign $point x y
  puts $file [format "%.4f %.4f" [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
close $file
puts "[$block getName]: [llength $outline] corners, [dict size $notches] notch(es)"
