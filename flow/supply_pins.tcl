# SUPPLY PINS
# The grid also makes pins of the rail ends that touch the die edge on M1 and M2. Only the
# shapes on the pin layer stay pins, so that the parent joins the supplies from above.
set block [ord::get_db_block]
set pin_layer $::env(SUPPLY_PIN_LAYER)
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} continue
  set kept {}
  set dropped 0
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {[$layer getName] eq $pin_layer} {
        lappend kept [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      } else {
        incr dropped
      }
    }
    odb::dbBPin_destroy $bpin
  }
  if {![llength $kept]} {
    error "supply [$bterm getName] has no pin shape on $pin_layer"
  }
  set bpin [odb::dbBPin_create $bterm]
  foreach shape $kept {
    odb::dbBox_create $bpin {*}$shape
  }
  $bpin setPlacementStatus FIRM
  puts "supply [$bterm getName]: [llength $kept] pin shapes on $pin_layer, $dropped elsewhere dropped"
}
