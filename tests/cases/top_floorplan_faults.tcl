read_db $::env(DATABASE)
set block [ord::get_db_block]
set out $::env(FAULT_DIR)

# SLICE TURNED
set slice [$block findInst u_slice3]
$slice setPlacementStatus PLACED
$slice setOrient R0
$slice setPlacementStatus LOCKED
write_db $out/slice_turned.odb
$slice setPlacementStatus PLACED
$slice setOrient MX
$slice setPlacementStatus LOCKED

# CELL IN THE NOTCH
set die [$block getDieArea]
foreach inst [$block getInsts] {
  if {[string match u_ingress.port_* [$inst getName]]} {
    set moved $inst
    break
  }
}
set original [$moved getLocation]
$moved setLocation [expr {[$die xMax] - 20000}] 20000
write_db $out/cell_in_notch.odb
$moved setLocation {*}$original

# RESULT REGISTER AWAY FROM ITS PIN
set register [$block findInst {u_egress.res0_valid$_DFF_P_}]
set original [$register getLocation]
$register setLocation [lindex $original 0] [expr {[lindex $original 1] - 100000}]
write_db $out/result_far.odb
$register setLocation {*}$original

# OPEN SCAN INPUT
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    [$inst findITerm SI] disconnect
    break
  }
}
write_db $out/open_scan.odb
