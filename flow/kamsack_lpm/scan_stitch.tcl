# CHAINS 8 AND 9
# The top's own scan flops are stitched by place after global placement, chain 8 through the
# lookup domain and chain 9 through the fabric domain. Chains 0 to 7 pass through the slices
# and are wired in the RTL. Every chain output is gated by test_mode, so that scan_out stays
# low in functional mode, and a chain of odd length ends in an inverter, so that no chain
# inverts from scan_in to scan_out.
set block [ord::get_db_block]
set db [ord::get_db]

proc clock_source {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 8} {incr depth} {
    set ports [$net getBTerms]
    if {[llength $ports]} {
      return [[lindex $ports 0] getName]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    switch -glob [[$driver getMaster] getName] {
      ICG* { set net [[$driver findITerm CLK] getNet] }
      BUF* - INV* { set net [[$driver findITerm A] getNet] }
      default { break }
    }
  }
  error "the clock of [$inst getName] does not trace back to a clock port"
}

proc net_of {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# Flops are taken in bands of eight rows from the top down, alternately east and west.
proc by_place {flops} {
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set band [expr {$y / [ord::microns_to_dbu 2.16]}]
    lappend keyed [list [expr {-$band}] [expr {$band % 2 ? -$x : $x}] $inst]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
}

proc place_beside {inst anchor} {
  $inst setLocation {*}[$anchor getLocation]
  $inst setPlacementStatus PLACED
}

set flops {lookup_clk {} fabric_clk {}}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set source [clock_source $inst]
  if {![dict exists $flops $source]} {
    error "scan flop [$inst getName] is clocked from $source, which has no chain"
  }
  dict lappend flops $source $inst
}

# Test-mode gates on all ten outputs, chains 0 to 7 included. Each gate goes in front of the
# port's own buffer, so that the port keeps a buffer to itself.
set test_mode [[$block findBTerm test_mode] getNet]
set gated {}
for {set chain 0} {$chain < 10} {incr chain} {
  set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set driver NULL
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq "NULL"} {
    error "scan_out\[$chain\] has no driver"
  }
  set port_buffer [$driver getInst]
  # Chains 8 and 9 are tied low in the RTL, and a tied port gets no buffer of its own.
  if {![string match BUF* [[$port_buffer getMaster] getName]]} {
    set tie_net [odb::dbNet_create $block "scan_out_tie_$chain"]
    $driver disconnect
    $driver connect $tie_net
    set port_buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] "scan_out_buffer_$chain"]
    [$port_buffer findITerm A] connect $tie_net
    [$port_buffer findITerm Y] connect $out_net
    place_beside $port_buffer [$driver getInst]
  }
  set buffer_input [$port_buffer findITerm A]
  set tail_net [$buffer_input getNet]
  set gated_net [odb::dbNet_create $block "scan_out_gated_$chain"]
  $buffer_input disconnect
  $buffer_input connect $gated_net
  set gate [odb::dbInst_create $block [$db findMaster AND2x2_ASAP7_75t_R] "scan_out_gate_$chain"]
  [$gate findITerm A] connect $tail_net
  [$gate findITerm B] connect $test_mode
  [$gate findITerm Y] connect $gated_net
  place_beside $gate $port_buffer
  dict set gated $chain $tail_net
}

# The tie cells that held chains 8 and 9 low in the RTL now drive nothing.
foreach chain {8 9} {
  set tail_net [dict get $gated $chain]
  foreach iterm [$tail_net getITerms] {
    if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      odb::dbInst_destroy [$iterm getInst]
    }
  }
}

set report {}
foreach {clock chain} {lookup_clk 8 fabric_clk 9} {
  set order [by_place [dict get $flops $clock]]

  # A chain must not end on the first stage of a synchronizer, so such a flop moves up one.
  if {[string match *first_stage* [[lindex $order end] getName]]} {
    set order [lreplace $order end-1 end [lindex $order end] [lindex $order end-1]]
  }

  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $previous
  }
  foreach inst $order {
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [net_of [$inst findITerm QN] "[$inst getName]_scan_qn"]
  }

  set cell [expr {[llength $order] % 2 ? "INVx2_ASAP7_75t_R" : "BUFx2_ASAP7_75t_R"}]
  set driver [odb::dbInst_create $block [$db findMaster $cell] "scan_out_driver_$chain"]
  [$driver findITerm A] connect $previous
  [$driver findITerm Y] connect [dict get $gated $chain]
  place_beside $driver [lindex $order end]

  lappend report [format "chain %d clock %s flops %d first %s last %s end_cell %s" $chain $clock \
    [llength $order] [[lindex $order 0] getName] [[lindex $order end] getName] $cell]
}

global_connect
puts [join $report \n]
if {[info exists ::env(SCAN_CHAIN_REPORT)]} {
  set file [open $::env(SCAN_CHAIN_REPORT) w]
  puts $file [join $report \n]
  close $file
}
