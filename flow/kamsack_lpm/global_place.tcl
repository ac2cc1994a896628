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

source [file join [file dirname [info script]] scan_stitch.tcl]

if {[info exists ::env(SPARE_SET)]} { source [file join [file dirname [info script]] .. spare_cells.tcl] }
