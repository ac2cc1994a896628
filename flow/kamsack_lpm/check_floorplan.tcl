read_db $::env(DATABASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures {}

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc overlaps {box left bottom right top} {
  expr {[$box xMin] < $right && [$box xMax] > $left && [$box yMin] < $top && [$box yMax] > $bottom}
}

# OUTLINE
set die [$block getDieArea]
set width [microns [$die xMax]]
set height [microns [$die yMax]]
if {abs($width / $height - 2.0) > 0.001} {
  lappend failures "the die is $width x $height um, not 2:1"
}

# NOTCH
# Nothing of ours may lie in the lower-right 40% of the width and 45% of the height.
set notch [list [expr {round(0.6 * [$die xMax])}] 0 [$die xMax] [expr {round(0.45 * [$die yMax])}]]
set intruders {}
foreach inst [$block getInsts] {
  if {[overlaps [$inst getBBox] {*}$notch]} {
    lappend intruders [$inst getName]
  }
}
foreach row [$block getRows] {
  if {[overlaps [$row getBBox] {*}$notch]} {
    lappend intruders "row [$row getName]"
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[overlaps $box {*}$notch]} {
        lappend intruders "pin [$bterm getName]"
      }
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[overlaps $box {*}$notch]} {
        lappend intruders "strap of [$net getName]"
        break
      }
    }
  }
}
if {[llength $intruders]} {
  lappend failures "in the notch: [lrange $intruders 0 4], [llength $intruders] in all"
}

# SLICES
# Lower row MY from column 3 to 1, upper row MX from column 1 to 5, every R0 north edge
# facing the spine, and neighbours at most 12 um apart.
set places {u_slice0 lower 3 MY u_slice1 lower 2 MY u_slice2 lower 1 MY u_slice3 upper 1 MX
            u_slice4 upper 2 MX u_slice5 upper 3 MX u_slice6 upper 4 MX u_slice7 upper 5 MX}
set rows {lower {} upper {}}
foreach {name row column orientation} $places {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    lappend failures "$name is missing"
    continue
  }
  if {[$inst getOrient] ne $orientation} {
    lappend failures "$name is [$inst getOrient], not $orientation"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    lappend failures "$name is not fixed"
  }
  dict lappend rows $row [list $column [$inst getBBox] $name]
}
set lower_top {}
set upper_bottom {}
foreach row {lower upper} {
  set sorted [lsort -integer -index 0 [dict get $rows $row]]
  set previous {}
  foreach entry $sorted {
    lassign $entry column box name
    if {$row eq "lower"} {
      lappend lower_top [$box yMax]
    } else {
      lappend upper_bottom [$box yMin]
    }
    if {$previous ne ""} {
      set gap [microns [expr {[$box xMin] - [$previous xMax]}]]
      if {$gap <= 0 || $gap > 12.0} {
        lappend failures "$name is $gap um from its west neighbour"
      }
    }
    set previous $box
  }
}
if {[llength [lsort -unique $lower_top]] != 1 || [llength [lsort -unique $upper_bottom]] != 1} {
  lappend failures "the slices of a row do not share the edge that faces the spine"
}
set spine_bottom [lindex $lower_top 0]
set spine_top [lindex $upper_bottom 0]
if {$spine_top <= [lindex $notch 3]} {
  lappend failures "the upper row reaches down to the notch"
}

# PINS
# Keys and the lookup clock and reset on the notch's top edge, results on the north edge,
# everything else on the west edge of the spine, and no signal pin above M7.
set top_layer [[[ord::get_db] getTech] findLayer M7]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set pin_box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  if {[regexp {^(key[01]_|lookup_)} $name]} {
    set good [expr {[$pin_box xMin] >= [lindex $notch 0] && abs([$pin_box yMin] - [lindex $notch 3]) < $dbu}]
    set edge "the notch's top edge"
  } elseif {[string match {res[01]_*} $name]} {
    set good [expr {[$pin_box yMax] == [$die yMax]}]
    set edge "the north edge"
  } else {
    set good [expr {[$pin_box xMin] == 0 && [$pin_box yMin] >= $spine_bottom && [$pin_box yMax] <= $spine_top}]
    set edge "the west edge of the spine"
  }
  if {!$good} {
    lappend failures "pin $name is not on $edge"
  }
  if {[[$pin_box getTechLayer] getRoutingLevel] > [$top_layer getRoutingLevel]} {
    lappend failures "pin $name is above M7"
  }
}

# RESULT REGISTERS
# Each result register lies within 20 um of its pin.
foreach bterm [$block getBTerms] {
  if {![string match {res[01]_*} [$bterm getName]]} {
    continue
  }
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  set register [$block findInst "u_egress.[$bterm getName]\$_DFF_P_"]
  if {$register eq "NULL"} {
    lappend failures "no register for [$bterm getName]"
    continue
  }
  lassign [$register getLocation] x y
  set distance [microns [expr {abs($x - [$pin_box xMin]) + abs($y - [$pin_box yMin])}]]
  if {$distance > 20.0} {
    lappend failures "the register of [$bterm getName] is $distance um from its pin"
  }
}

# SCAN
# Every scan flop has its scan input joined, and chains 8 and 9 each hold one clock domain.
set open 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] eq "NULL"} {
    incr open
  }
}
if {$open} {
  lappend failures "$open scan flops have an open scan input"
}
set chains [open $::env(CHAINS)]
set found {}
while {[gets $chains line] >= 0} {
  if {[regexp {^chain (\d+) clock (\S+) flops (\d+)} $line -> chain clock count]} {
    dict set found $chain $clock
  }
}
close $chains
if {$found ne {8 lookup_clk 9 fabric_clk}} {
  lappend failures "the chains of the top are [list $found], not 8 on lookup_clk and 9 on fabric_clk"
}

if {[llength $failures]} {
  puts "TOP FLOORPLAN CHECK FAILED"
  foreach failure $failures {
    puts "  $failure"
  }
  exit 1
}
puts "top floorplan check passed"
