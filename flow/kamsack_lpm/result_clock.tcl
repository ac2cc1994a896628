# RESULT PORT CLOCK
# The balanced tree brings the top's registers in with the slices' registers, well after the
# clock pin. The next stage takes the results 415 ps before its own edge counted from our
# clock pin, so the result registers are taken off that tree and driven by a short branch of
# their own: a buffer beside the clock pin feeds their clock gates, and a second buffer in the
# north margin feeds the result registers on the free clock.
set block [ord::get_db_block]

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc clock_input {inst} {
  foreach name {CLK A} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL"} {
      return $iterm
    }
  }
  return NULL
}

# Result registers drive the result pins through buffers and inverters alone.
set result_registers {}
foreach bterm [$block getBTerms] {
  if {![string match {res[01]_*} [$bterm getName]]} continue
  set driver [net_driver [$bterm getNet]]
  while {$driver ne "NULL" && ![[[$driver getInst] getMaster] isSequential]} {
    set driver [net_driver [[clock_input [$driver getInst]] getNet]]
  }
  if {$driver eq "NULL"} {
    error "result port [$bterm getName] is not driven by a register"
  }
  dict set result_registers [[$driver getInst] getName] [$driver getInst]
}

# Each register's clock is traced up through the tree's buffers to its clock gate, or to
# the clock port for the registers on the free clock.
set port_net [[$block findBTerm lookup_clk] getNet]
set gates {}
set free {}
dict for {name inst} $result_registers {
  set sink [$inst findITerm CLK]
  set driver [net_driver [$sink getNet]]
  while {$driver ne "NULL" && [string match {BUF*} [[[$driver getInst] getMaster] getName]]} {
    set driver [net_driver [[[$driver getInst] findITerm A] getNet]]
  }
  if {$driver ne "NULL" && [string match {ICG*} [[[$driver getInst] getMaster] getName]]} {
    dict set gates [[$driver getInst] getName] [[$driver getInst] findITerm CLK]
  } else {
    lappend free $sink
  }
}
puts "Result port clock: [dict size $result_registers] registers, [dict size $gates] clock gates, [llength $free] on the free clock"

# Tree buffers left without loads by the moves go.
proc remove_idle {} {
  set removed 0
  set again 1
  while {$again} {
    set again 0
    foreach inst [[ord::get_db_block] getInsts] {
      if {![string match {BUF*} [[$inst getMaster] getName]]} continue
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL" && [llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 0} {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
        incr removed
        set again 1
      }
    }
  }
  return $removed
}

proc add_buffer {name master x y input output} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  return $inst
}

proc centre {iterms} {
  set x 0
  set y 0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] left bottom
    set x [expr {$x + $left}]
    set y [expr {$y + $bottom}]
  }
  list [ord::dbu_to_microns [expr {$x / [llength $iterms]}]] [ord::dbu_to_microns [expr {$y / [llength $iterms]}]]
}

set pin_box [[lindex [[$block findBTerm lookup_clk] getBPins] 0] getBBox]
set pin_x [ord::dbu_to_microns [$pin_box xMin]]
set pin_y [ord::dbu_to_microns [$pin_box yMax]]
set root_net [odb::dbNet_create $block result_clock_root]
$root_net setSigType CLOCK
set root [add_buffer result_clock_root $::env(RESULT_CLOCK_BUFFER) $pin_x [expr {$pin_y + 2.0}] $port_net $root_net]
set branch [odb::dbNet_create $block result_clock]
$branch setSigType CLOCK
add_buffer result_clock_branch $::env(RESULT_CLOCK_BUFFER) $pin_x [expr {$pin_y + 4.0}] $root_net $branch
dict for {name clock_pin} $gates {
  $clock_pin disconnect
  $clock_pin connect $branch
}
if {[llength $free]} {
  set leaf [odb::dbNet_create $block result_clock_north]
  $leaf setSigType CLOCK
  lassign [centre $free] x y
  add_buffer result_clock_north $::env(RESULT_CLOCK_BUFFER) $x $y $branch $leaf
  foreach clock_pin $free {
    $clock_pin disconnect
    $clock_pin connect $leaf
  }
}
puts "Result port clock: [remove_idle] idle tree buffers removed"

# BALANCE
# The clock gates and their leaf buffers delay the gated registers more than the wire delays
# the free ones, so small buffers go in front of the free registers, one at a time, until
# both groups arrive within RESULT_CLOCK_STEP of each other at the slow corner.
proc mean_arrival {registers corner} {
  set sum 0.0
  foreach inst $registers {
    set pin [get_pins [$inst getName]/CLK]
    with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
    if {![regexp {\(lookup_clk \^\) r (-?[\d.]+):(-?[\d.]+)} $text -> early late]} {
      error "no lookup_clk arrival at [$inst getName]/CLK"
    }
    set sum [expr {$sum + ($early + $late) / 2}]
  }
  expr {$sum / [llength $registers]}
}

if {[llength $free]} {
  set corner [lindex $::env(CORNERS) 0]
  set gated_registers {}
  set free_registers [lmap clock_pin $free { $clock_pin getInst }]
  dict for {name inst} $result_registers {
    if {$inst ni $free_registers} {
      lappend gated_registers $inst
    }
  }
  for {set step 1} {$step <= 6} {incr step} {
    estimate_parasitics -placement
    set gap [expr {[mean_arrival $gated_registers $corner] - [mean_arrival $free_registers $corner]}]
    puts [format "Result port clock: free registers %.1f ps ahead of the gated ones" $gap]
    if {$gap < $::env(RESULT_CLOCK_STEP)} break
    set next [odb::dbNet_create $block result_clock_north_$step]
    $next setSigType CLOCK
    lassign [centre $free] x y
    add_buffer result_clock_delay_$step $::env(RESULT_CLOCK_DELAY_BUFFER) $x $y $leaf $next
    foreach clock_pin $free {
      $clock_pin disconnect
      $clock_pin connect $next
    }
    set leaf $next
  }
}

# LATENCY
# Every picosecond that the result registers come earlier than the rest of the top is lost on
# the paths into them from the egress capture, so delay buffers go in at the root of the branch
# while the result registers stay under RESULT_CLOCK_TARGET at the slow corner.
set corner [lindex $::env(CORNERS) 0]
set registers [dict values $result_registers]
set step_estimate $::env(RESULT_CLOCK_STEP_ESTIMATE)
for {set step 1} {$step <= 6} {incr step} {
  estimate_parasitics -placement
  set latency [mean_arrival $registers $corner]
  puts [format "Result port clock: result registers at %.1f ps" $latency]
  if {$latency + $step_estimate > $::env(RESULT_CLOCK_TARGET)} break
  set next [odb::dbNet_create $block result_clock_root_$step]
  $next setSigType CLOCK
  set delay [add_buffer result_clock_root_delay_$step $::env(RESULT_CLOCK_DELAY_BUFFER) $pin_x [expr {$pin_y + 3.0}] $root_net $next]
  [[$block findInst result_clock_branch] findITerm A] disconnect
  [[$block findInst result_clock_branch] findITerm A] connect $next
  set root_net $next
  estimate_parasitics -placement
  set step_estimate [expr {[mean_arrival $registers $corner] - $latency}]
}
