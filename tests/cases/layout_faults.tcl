read_db $::env(DATABASE)
set block [ord::get_db_block]
set out $::env(FAULT_DIR)

# OVERLAPPING MACROS
set macros [lmap inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set inst
}]
set moved [lindex $macros 0]
set original [$moved getLocation]
$moved setPlacementStatus PLACED
$moved setLocation {*}[[lindex $macros 1] getLocation]
$moved setPlacementStatus FIRM
write_db $out/macro_overlap.odb
$moved setPlacementStatus PLACED
$moved setLocation {*}$original
$moved setPlacementStatus FIRM

# OPEN SUPPLY PIN
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![string match SDFH* [[$inst getMaster] getName]]} continue
  [$inst findITerm VDD] disconnect
  break
}
write_db $out/open_supply.odb
