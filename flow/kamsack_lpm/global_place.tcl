# RESULT PORT REGISTERS
# Each result register goes right behind its pin in the north margin, three rows deep, with
# the buffers and inverters between them, and the legalizer and repair take it from there.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

set block [ord::get_db_block]
set placed 0
foreach bterm [$block getBTerms] {
  if {![string match {res[01]_*} [$bterm getName]]} {
    continue
  }
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  set inst [driver_of [$bterm getNet]]
  set depth [expr {$placed % 3 + 2}]
  for {set step 0} {$inst ne "NULL" && $step < 12} {incr step} {
    $inst setLocation [$pin_box xMin] [expr {[$pin_box yMin] - [ord::microns_to_dbu [expr {($depth + $step) * 1.08}]]}]
    $inst setPlacementStatus PLACED
    if {[string match {u_egress.res*} [$inst getName]]} {
      incr placed
      break
    }
    set input NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set input [$iterm getNet]
      }
    }
    set inst [expr {$input eq "NULL" ? "NULL" : [driver_of $input]}]
  }
}
puts "Result port registers put behind their pins: $placed"

# SLICE OUTPUTS ON LONG WIRES
# A slice's hop budget takes its output into a light load, as an abutting neighbour's input is.
# Where the output runs far across the top (the corner hop out of u_slice2, and u_slice7 to the
# egress), a buffer goes just outside the slice edge at the pin, so that every copy's output
# buffer sees about the same load. Without it, u_slice2's outputs took 9 ps more at SS in flat
# timing than the other copies' and went 8 ps over their budget at 1.3 GHz.
set far_load_um 30.0
set output_buffers 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || [$inst findITerm lookup_clk] eq "NULL"} {
    continue
  }
  set outline [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    lassign [$iterm getAvgXY] found pin_x pin_y
    if {!$found} {
      continue
    }
    set farthest 0
    foreach other [$net getITerms] {
      if {$other eq $iterm} continue
      lassign [$other getAvgXY] found x y
      if {!$found} {
        set x [[$other getInst] getLocation]
        set y [lindex $x 1]
        set x [lindex $x 0]
      }
      set farthest [expr {max($farthest, abs($x - $pin_x) + abs($y - $pin_y))}]
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      set farthest [expr {max($farthest, abs([$box xMin] - $pin_x) + abs([$box yMin] - $pin_y))}]
    }
    if {$farthest < [ord::microns_to_dbu $far_load_um]} {
      continue
    }
    # Just outside the nearest slice edge
    set step [ord::microns_to_dbu 1.5]
    set gaps [list [expr {$pin_x - [$outline xMin]}] [expr {[$outline xMax] - $pin_x}] \
      [expr {$pin_y - [$outline yMin]}] [expr {[$outline yMax] - $pin_y}]]
    set side [lsearch -exact $gaps [tcl::mathfunc::min {*}$gaps]]
    set x $pin_x
    set y $pin_y
    switch $side {
      0 { set x [expr {[$outline xMin] - $step}] }
      1 { set x [expr {[$outline xMax] + $step}] }
      2 { set y [expr {[$outline yMin] - $step}] }
      3 { set y [expr {[$outline yMax] + $step}] }
    }
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [$net getName] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name slice_output_buffer -net_name slice_output
    incr output_buffers
  }
}
# The repair after placement removes buffers that it did not put in itself.
if {$output_buffers} {
  set_dont_touch [get_cells slice_output_buffer*]
}
puts "Buffers at slice outputs on long wires: $output_buffers"

source [file join [file dirname [info script]] scan_stitch.tcl]

if {[info exists ::env(SPARE_SET)]} { source [file join [file dirname [info script]] .. spare_cells.tcl] }
