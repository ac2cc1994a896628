# PORT CLOCK GATES
# The level-0 issue gates take their enables straight from hop ports. The hop budget counts
# from the mean register arrival, but a gate's clock pin runs ahead of it by its whole gated
# subtree, so the enable gets the budget less that subtree. A gate whose check still misses the
# setup margin after setup repair gets a buffer of PORT_GATE_DELAY_CELL in front of its clock
# pin, which moves it and its registers one buffer delay later. The buffer stays only if every
# register behind the gate is then within PORT_GATE_SKEW ps of the mean at both corners, which
# leaves room for routing under the port skew limit of 5% of the period.
proc from_port {net depth} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT" && [string match in_* [$bterm getName]]} {
      return 1
    }
  }
  if {$depth == 0} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[[$inst getMaster] isSequential]} continue
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL" && [from_port [$input getNet] [expr {$depth - 1}]]} {
        return 1
      }
    }
  }
  return 0
}

# Clock pins of the registers behind a gate, through the buffers of its subtree.
proc gated_registers {inst} {
  set pins {}
  set nets [list [[$inst findITerm GCLK] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      if {[[$load getMaster] isSequential]} {
        lappend pins [get_pins [$load getName]/[[$iterm getMTerm] getName]]
      } elseif {[$load findITerm Y] ne "NULL"} {
        lappend nets [[$load findITerm Y] getNet]
      }
    }
  }
  return $pins
}

proc latest_offset {pins} {
  set latest -1e9
  foreach corner {slow fast} {
    set mean [mean_clock_arrival lookup_clk $corner]
    foreach pin $pins {
      with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
      if {![regexp {\(lookup_clk \^\) r (-?\d[\d.]*):(-?\d[\d.]*)} $text -> early late]} {
        error "no rising lookup_clk arrival at [get_full_name $pin]"
      }
      set latest [expr {max($latest, ($early + $late) / 2 - $mean)}]
    }
  }
  return $latest
}

set block [ord::get_db_block]
set margin $::env(SETUP_SLACK_MARGIN)
set skew $::env(PORT_GATE_SKEW)
estimate_parasitics -placement
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  if {![from_port [[$inst findITerm ENA] getNet] 3]} continue
  set name [$inst getName]
  set slack [get_property [get_pins $name/ENA] slack_max]
  if {$slack >= $margin} continue

  set clock_pin [$inst findITerm CLK]
  set clock_net [$clock_pin getNet]
  lassign [$inst getLocation] x y
  set buffer [insert_buffer -buffer_cell $::env(PORT_GATE_DELAY_CELL) -load_pins [get_pins $name/CLK] \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name port_gate_delay -net_name port_gate_clock]
  estimate_parasitics -placement
  set latest [latest_offset [gated_registers $inst]]
  if {$latest <= $skew} {
    puts [format "port gate %s: %.1f ps of enable slack, clock delayed, registers up to %+.1f ps from the mean" \
      $name $slack $latest]
    continue
  }

  # Taken back: the registers would stand too far after the mean.
  set delay_net [$clock_pin getNet]
  set delay [$block findInst [get_full_name $buffer]]
  $clock_pin disconnect
  $clock_pin connect $clock_net
  odb::dbInst_destroy $delay
  odb::dbNet_destroy $delay_net
  estimate_parasitics -placement
  puts [format "port gate %s: %.1f ps of enable slack, left as it is, since its registers would reach %+.1f ps" \
    $name $slack $latest]
}
