# Two clocking faults for the port skew check: a key port register clocked straight from the
# clock port, ahead of the tree, and a result register clocked through eight more buffers.
read_db $::env(DATABASE)
set block [ord::get_db_block]

proc register_behind {net} {
  for {set depth 0} {$depth < 12} {incr depth} {
    set next NULL
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$inst getMaster] isSequential] && [[$inst getMaster] getName] ne "lpm_slice"} {
        return $inst
      }
      set output [$inst findITerm Y]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        set next [$output getNet]
      }
    }
    if {$next eq "NULL"} break
    set net $next
  }
  error "no register behind [$net getName]"
}

proc register_before {net} {
  for {set depth 0} {$depth < 12} {incr depth} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} break
    if {[[$driver getMaster] isSequential]} {
      return $driver
    }
    set net [[$driver findITerm A] getNet]
  }
  error "no register before [$net getName]"
}

set key_register [register_behind [[$block findBTerm {key0_addr[0]}] getNet]]
set result_register [register_before [[$block findBTerm {res0_next_hop[0]}] getNet]]
set port_net [[$block findBTerm lookup_clk] getNet]
set tree_net [[$key_register findITerm CLK] getNet]

[$key_register findITerm CLK] disconnect
[$key_register findITerm CLK] connect $port_net
write_db $::env(FAULT_DIR)/key_register_early.odb
puts "key_register_early: [$key_register getName] on [$port_net getName]"

[$key_register findITerm CLK] disconnect
[$key_register findITerm CLK] connect $tree_net
set clock_pin [$result_register findITerm CLK]
set net [$clock_pin getNet]
lassign [$result_register getLocation] x y
for {set step 0} {$step < 8} {incr step} {
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] "fault_delay_$step"]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set next [odb::dbNet_create $block "fault_delay_net_$step"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $next
  set net $next
}
$clock_pin disconnect
$clock_pin connect $net
write_db $::env(FAULT_DIR)/result_register_late.odb
puts "result_register_late: [$result_register getName] behind eight more buffers"
