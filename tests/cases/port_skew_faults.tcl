# Two clocking faults for the port skew check: a key port register moved onto the result
# registers' early branch, and a result register moved onto the balanced tree.
read_db $::env(DATABASE)
set block [ord::get_db_block]

proc register_behind {net} {
  for {set depth 0} {$depth < 6} {incr depth} {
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
  for {set depth 0} {$depth < 6} {incr depth} {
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
set early [$block findNet result_clock]
if {$early eq "NULL"} {
  error "no result clock branch in the database"
}
set balanced [[$key_register findITerm CLK] getNet]

[$key_register findITerm CLK] disconnect
[$key_register findITerm CLK] connect $early
write_db $::env(FAULT_DIR)/key_register_early.odb
puts "key_register_early: [$key_register getName] on [$early getName]"

[$key_register findITerm CLK] disconnect
[$key_register findITerm CLK] connect $balanced
[$result_register findITerm CLK] disconnect
[$result_register findITerm CLK] connect $balanced
write_db $::env(FAULT_DIR)/result_register_late.odb
puts "result_register_late: [$result_register getName] on [$balanced getName]"
