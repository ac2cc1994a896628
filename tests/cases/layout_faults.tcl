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
  set supply [$inst findITerm VDD]
  set supply_net [$supply getNet]
  $supply disconnect
  break
}
write_db $out/open_supply.odb
$supply connect $supply_net

# SPARE FLIP-FLOP WITH AN OPEN CLOCK PIN
set spare_flops [lmap inst [$block getInsts] {
  if {![string match spare_* [$inst getName]] || ![string match SDFH* [[$inst getMaster] getName]]} continue
  set inst
}]
if {![llength $spare_flops]} {
  error "no spare flip-flop to cut from its tie net"
}
set clock [[lindex $spare_flops 0] findITerm CLK]
[$clock getNet] setDoNotTouch 0
$clock disconnect
write_db $out/open_spare_clock.odb
