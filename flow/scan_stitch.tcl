# SCAN CHAINS
# Stitched by location after global placement. The flip-flops are dealt into as many chains as
# there are scan_in ports, by height, and each chain runs west to east through its band in
# columns that go alternately up and down. SDFH has only QN, so every link inverts. A chain of
# odd length ends in an inverter, so that no chain inverts from scan_in to scan_out.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm $::env(SCAN_ENABLE_PORT)] getNet]

set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set chains 0
while {[$block findBTerm "scan_in\[$chains\]"] ne "NULL"} {
  incr chains
}
if {$chains == 0 || [llength $flops] < $chains} {
  error "scan: [llength $flops] scan flip-flops for $chains chains"
}

# Synchronizer first stages must not end a chain.
set no_end [expr {[info exists ::env(SCAN_NO_END)] ? $::env(SCAN_NO_END) : {}}]
set column [ord::microns_to_dbu 8.0]

proc net_of {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

set by_height [lsort -integer -decreasing -index 2 $flops]
set total [llength $by_height]
set report {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * $total / $chains}]
  set last [expr {($chain + 1) * $total / $chains - 1}]
  set band [lrange $by_height $first $last]

  # West to east by column, alternately down and up
  set keyed [lmap flop $band {
    lassign $flop inst x y
    set slot [expr {$x / $column}]
    list $slot [expr {$slot % 2 ? $y : -$y}] $inst
  }]
  set order [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]

  set tail [lindex $order end]
  foreach pattern $no_end {
    if {[string match $pattern [$tail getName]]} {
      set order [lreplace $order end-1 end $tail [lindex $order end-1]]
      break
    }
  }

  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $previous
  }
  foreach inst $order {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [net_of [$inst findITerm QN] "[$inst getName]_scan_qn"]
  }

  # The port's own net loses its old driver, the tie cell of the RTL.
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set out_net [$scan_out getNet]
  foreach iterm [$out_net getITerms] {
    set driver [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      $iterm disconnect
      if {[string match TIE* [[$driver getMaster] getName]]} {
        odb::dbInst_destroy $driver
      }
    }
  }
  # The RTL ties the scan outputs low, and the top passes them to its own ports, which must be
  # low in functional mode, so each chain leaves through an AND with scan_en. A chain of odd
  # length passes an inverter first.
  set tail $previous
  set end_cell AND2x2_ASAP7_75t_R+BUFx2_ASAP7_75t_R
  lassign [[lindex $order end] getLocation] x y
  if {[llength $order] % 2} {
    set inverter [odb::dbInst_create $block [$db findMaster INVx2_ASAP7_75t_R] "scan_out_inverter_$chain"]
    [$inverter findITerm A] connect $previous
    set tail [odb::dbNet_create $block "scan_out_inverted_$chain"]
    [$inverter findITerm Y] connect $tail
    $inverter setLocation $x $y
    $inverter setPlacementStatus PLACED
    set end_cell INVx2_ASAP7_75t_R+$end_cell
  }
  set gate [odb::dbInst_create $block [$db findMaster AND2x2_ASAP7_75t_R] "scan_out_gate_$chain"]
  [$gate findITerm A] connect $tail
  [$gate findITerm B] connect $scan_enable
  set gated [odb::dbNet_create $block "scan_out_gated_$chain"]
  [$gate findITerm Y] connect $gated
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED

  # A buffer drives the port, as every output port must have one.
  set driver [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] "scan_out_driver_$chain"]
  [$driver findITerm A] connect $gated
  [$driver findITerm Y] connect $out_net
  $driver setLocation $x $y
  $driver setPlacementStatus PLACED

  lappend report [format "chain %d flops %d first %s last %s end_cell %s" $chain [llength $order] \
    [[lindex $order 0] getName] [[lindex $order end] getName] $end_cell]
}

global_connect
puts [join $report \n]
if {[info exists ::env(SCAN_CHAIN_REPORT)]} {
  set file [open $::env(SCAN_CHAIN_REPORT) w]
  puts $file [join $report \n]
  close $file
}

if {[info exists ::env(SPARE_SET)]} { source [file join [file dirname [info script]] spare_cells.tcl] }
