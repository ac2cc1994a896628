# OUTLINE
set block [ord::get_db_block]
set core [$block getCoreArea]
set width [ord::dbu_to_microns [$core dx]]
set height [ord::dbu_to_microns [$core dy]]

# SRAM ROWS
# Each level has a mirrored pair of banks per lane, level 0 at the west end. Both banks of a pair
# face their pins into the channel between them. Lane 0 sits above lane 1, and both rows are
# flipped so that the read data (the lower 18 um of the pin edge in R0) faces the middle band.
set sram_master [[ord::get_db] findMaster fakeram_256x64]
set sram_width [ord::dbu_to_microns [$sram_master getWidth]]
set sram_height [ord::dbu_to_microns [$sram_master getHeight]]
set channel [expr {($width - 8 * $sram_width) / 4}]
set pair_pitch [expr {2 * $sram_width + $channel}]
# The rows stand 16.32 um below the north edge and 16.2 um above the south edge. A flipped row
# starts 1.08 um past a multiple of 2.16 um, so that its pins land on M4 tracks and its edges on rows.
set row_y {0 116.64 1 16.2}
set orientations {0,0 MY 0,1 R0 1,0 R180 1,1 MX}

set srams 0
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $sram_master} continue
  if {![regexp {levels\\?\[(\d)\\?\]\.u_level\.lanes\\?\[(\d)\\?\]\.banks\\?\[(\d)\\?\]} [$inst getName] -> level lane bank]} {
    error "SRAM [$inst getName] does not name its level, lane and bank"
  }
  set x [expr {$level * $pair_pitch + $bank * ($sram_width + $channel)}]
  place_macro -macro_name [$inst getName] -location [list $x [dict get $row_y $lane]] \
    -orientation [dict get $orientations $lane,$bank] -exact
  $inst setPlacementStatus FIRM
  incr srams
}
if {$srams != 16} {
  error "expected 16 SRAMs, found $srams"
}

# CHANNELS
# The channels carry only the SRAM pins' wires. Rows there would be too short for taps.
dict for {lane y} $row_y {
  for {set level 0} {$level < 4} {incr level} {
    set left [expr {$level * $pair_pitch + $sram_width}]
    create_blockage -region [list $left $y [expr {$left + $channel}] [expr {$y + $sram_height}]]
  }
}

# HOP PINS
# Inputs on the west edge and outputs on the east edge, in one order and at the same heights,
# on M4 where no SRAM row blocks the edge. The order fills the north band from the top, then
# the upper half of the middle band. Scan inputs follow the hop inputs.
set order {
  rst_n valid swap write_lane write_level write_node write_word
  node0 net0 live[0] best0 hit[0] corrected[0] uncorrectable[0] tag0 key0
  node1 net1 live[1] best1 hit[1] corrected[1] uncorrectable[1] tag1 key1
}

proc port_bits {name} {
  set block [ord::get_db_block]
  if {[$block findBTerm $name] ne "NULL"} {
    return [list $name]
  }
  set bits {}
  foreach bterm [$block getBTerms] {
    if {[regexp {^(.*)\[(\d+)\]$} [$bterm getName] -> stem bit] && $stem eq $name} {
      lappend bits [list $bit [$bterm getName]]
    }
  }
  if {![llength $bits]} {
    error "no port named $name"
  }
  return [lmap bit [lsort -integer -decreasing -index 0 $bits] {lindex $bit 1}]
}

set pairs {}
foreach item $order {
  foreach input [port_bits in_$item] {
    lappend pairs [list $input out_[string range $input 3 end]]
  }
}
foreach input [port_bits scan_in] {
  lappend pairs [list $input scan_out[string range $input 7 end]]
}

set track_pitch 0.048
set track_offset 0.012
set pin_pitch [expr {2 * $track_pitch}]
set edge_margin 0.48
set north_top [expr {$height - $edge_margin}]
set north_bottom [expr {[dict get $row_y 0] + $sram_height + $edge_margin}]
set middle_top [expr {[dict get $row_y 0] - $edge_margin}]
set middle_half [expr {([dict get $row_y 0] + [dict get $row_y 1] + $sram_height) / 2}]

set slots {}
for {set y $north_top} {$y >= $north_bottom} {set y [expr {$y - $pin_pitch}]} {
  lappend slots $y
}
for {set y $middle_top} {$y >= $middle_half} {set y [expr {$y - $pin_pitch}]} {
  lappend slots $y
}

if {[llength $pairs] > [llength $slots]} {
  error "[llength $pairs] hop pins need more than the [llength $slots] places on the edge"
}

foreach pair $pairs slot [lrange $slots 0 [expr {[llength $pairs] - 1}]] {
  lassign $pair input output
  set y [expr {$track_offset + round(($slot - $track_offset) / $track_pitch) * $track_pitch}]
  place_pin -pin_name $input -layer M4 -location [list 0 $y] -pin_size {0.24 0.024} -force_to_die_boundary
  place_pin -pin_name $output -layer M4 -location [list $width $y] -pin_size {0.24 0.024} -force_to_die_boundary
}

# CLOCK AND SCAN ENABLE
set centre_track [expr {round(($width / 2 - $track_offset) / $track_pitch)}]
place_pin -pin_name lookup_clk -layer M5 -location [list [expr {$track_offset + $centre_track * $track_pitch}] $height] \
  -pin_size {0.024 0.24} -force_to_die_boundary
place_pin -pin_name scan_en -layer M5 -location [list [expr {$track_offset + ($centre_track + 10) * $track_pitch}] $height] \
  -pin_size {0.024 0.24} -force_to_die_boundary

set unplaced [lmap bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] ne "NONE"} continue
  $bterm getName
}]
if {[llength $unplaced]} {
  error "ports without a place: $unplaced"
}

# PORT REGISTERS
# Capture registers are kept beside the input pins and launch registers beside the output
# pins, each in a strip as deep as a few rows of flip-flops, so that the slice's part of the
# hop stays short.
proc is_flop {inst} {
  regexp {^(DFF|SDF)} [[$inst getMaster] getName]
}

proc port_registers {direction} {
  set block [ord::get_db_block]
  set found {}
  foreach bterm [$block getBTerms] {
    if {![string match "${direction}_*" [$bterm getName]]} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    if {$direction eq "in"} {
      foreach iterm [$net getITerms] {
        if {[is_flop [$iterm getInst]] && [[$iterm getMTerm] getName] eq "D"} {
          dict set found [$iterm getInst] 1
        }
      }
      continue
    }
    # An output comes from its launch flop, at most through an inverter or buffer.
    for {set depth 0} {$depth < 2 && $net ne "NULL"} {incr depth} {
      set driver [lindex [lmap iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set iterm
      }] 0]
      if {$driver eq ""} break
      set inst [$driver getInst]
      if {[is_flop $inst]} {
        dict set found $inst 1
        break
      }
      set inputs [lmap iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set iterm
      }]
      if {[llength $inputs] != 1} break
      set net [[lindex $inputs 0] getNet]
    }
  }
  return [dict keys $found]
}

# The strips stop short of the edge, so that the port buffers, which join no region, can
# sit between the pins and the registers.
set strip_inner 2.16
set strip_outer 10.8
set strips [list capture_registers in $strip_inner $strip_outer \
  launch_registers out [expr {$width - $strip_outer}] [expr {$width - $strip_inner}]]
foreach {name direction left right} $strips {
  set region [odb::dbRegion_create $block $name]
  foreach {low high} [list $north_bottom $height $middle_half $middle_top] {
    odb::dbBox_create $region [ord::microns_to_dbu $left] [ord::microns_to_dbu $low] \
      [ord::microns_to_dbu $right] [ord::microns_to_dbu $high]
  }
  set group [odb::dbGroup_create $region $name]
  set registers [port_registers $direction]
  foreach inst $registers {
    $group addInst $inst
  }
  puts "$name: [llength $registers] registers"
}

