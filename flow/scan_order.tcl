# SCAN ORDER BY CLOCK LEAF
# Run once the clock tree is built. A scan link between flip-flops on two leaf nets has no
# common clock path below their branch point, so the derate spread of both clock paths falls on
# it in full and hold needs buffers. Each chain is therefore ordered leaf by leaf, and the leaves
# behind one clock gate follow each other. The flip-flops of one clock are shared out again among
# its chains in whole gate groups, in the order of the chain bands, and every chain keeps its
# length, so that the end cells of odd chains still fit.
set block [ord::get_db_block]

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc mean_point {points} {
  set x 0
  set y 0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
}

# Nearest neighbour tour. ITEMS is a list of {point payload}; returns the payloads in order.
proc tour {items start} {
  set order {}
  set here $start
  while {[llength $items]} {
    set best 0
    set best_distance [distance $here [lindex $items 0 0]]
    for {set i 1} {$i < [llength $items]} {incr i} {
      set d [distance $here [lindex $items $i 0]]
      if {$d < $best_distance} {
        set best $i
        set best_distance $d
      }
    }
    set here [lindex $items $best 0]
    lappend order [lindex $items $best 1]
    set items [lreplace $items $best $best]
  }
  return $order
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# The clock gate behind which a leaf net lies, or the clock port for a free leaf.
proc gate_of {net} {
  for {set depth 0} {$depth < 24} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      break
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      return [$driver getName]
    }
    set input [$driver findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  error "scan order: no clock gate or clock port above net [$net getName]"
}

proc clock_port_of {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      break
    }
    set input [expr {[string match ICG* [[$driver getMaster] getName]] ?
                     [$driver findITerm CLK] : [$driver findITerm A]}]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  error "scan order: net [$net getName] does not trace back to a clock port"
}

# The next load of a chain that MATCH accepts, through the buffers and inverter pairs that
# repair put on the link. The cells passed on the way are kept in ::scan_link_cells.
proc link_load {net match {any_sense 0} {depth 0} {inverted 0}} {
  foreach iterm [$net getITerms] {
    if {($any_sense || !$inverted) && [$iterm isInputSignal] && [{*}$match $iterm]} {
      set ::link_inverted $inverted
      return $iterm
    }
  }
  if {$depth > 40} {
    return NULL
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName] -> kind]} continue
    set output [$inst findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    set found [link_load [$output getNet] $match $any_sense [expr {$depth + 1}] \
      [expr {$kind eq "INV" ? !$inverted : $inverted}]]
    if {$found ne "NULL"} {
      lappend ::scan_link_cells $inst
      return $found
    }
  }
  return NULL
}

proc is_scan_input {iterm} {
  expr {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]}
}

# Repair may swap the gate's two inputs, so the tail is taken at whichever pin it reaches.
proc is_end_gate {chain iterm} {
  expr {[[$iterm getInst] getName] eq "scan_out_gate_$chain"}
}

# CHAINS AS STITCHED
set ::scan_link_cells {}
# Chains that enter a hardened block at once (the top's chains through the slices) are left alone.
set chains {}
for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  set net [$port getNet]
  set first [link_load $net is_scan_input]
  if {$first eq "NULL"} {
    continue
  }
  set flops {}
  while {[set load [link_load $net is_scan_input]] ne "NULL"} {
    lappend flops [$load getInst]
    set net [[[$load getInst] findITerm QN] getNet]
  }
  # Each chain ends in a gate that holds scan_out low outside shift. Repair can share the end
  # inverter of an odd chain with the functional path of the last flip-flop, so the new tail
  # reaches the gate through an inverter of its own where the old path inverted, and the cells
  # of the old path stay where they have other loads.
  set end [link_load $net [list is_end_gate $chain] 1]
  if {$end eq "NULL"} {
    error "scan order: chain $chain has no end gate behind net [$net getName]"
  }
  set end_inverted $::link_inverted
  set clock [clock_port_of [[[lindex $flops 0] findITerm CLK] getNet]]
  set box [$port getBBox]
  set start [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  dict set chains $chain [dict create flops $flops end $end end_inverted $end_inverted \
    clock $clock start $start port $port]
}
if {![dict size $chains]} {
  error "scan order: no chain starts at a scan flip-flop"
}

# GROUPS OF EACH CLOCK
set no_end [expr {[info exists ::env(SCAN_NO_END)] ? $::env(SCAN_NO_END) : {*first_stage*}}]
set report {}
set order_report {}
foreach clock [lsort -unique [lmap {chain entry} $chains {dict get $entry clock}]] {
  set members [lsort -integer [dict keys [dict filter $chains script {chain entry} {
    expr {[dict get $entry clock] eq $clock}}]]]
  set groups {}
  foreach chain $members {
    foreach flop [dict get $chains $chain flops] {
      if {[clock_port_of [[$flop findITerm CLK] getNet]] ne $clock} {
        error "scan order: [$flop getName] on chain $chain is not clocked by $clock"
      }
      set leaf [[$flop findITerm CLK] getNet]
      dict lappend groups [gate_of $leaf] [list [$leaf getName] $flop [center $flop]]
    }
  }

  # Gate groups from north to south, as the chain bands run, leaves in a tour within each.
  set keyed {}
  dict for {gate entries} $groups {
    lappend keyed [list [lindex [mean_point [lmap entry $entries {lindex $entry 2}]] 1] $gate]
  }
  set sequence {}
  foreach item [lsort -integer -decreasing -index 0 $keyed] {
    set leaves {}
    foreach entry [dict get $groups [lindex $item 1]] {
      dict lappend leaves [lindex $entry 0] $entry
    }
    foreach leaf [dict keys $leaves] {
      lappend sequence {*}[dict get $leaves $leaf]
    }
  }

  # Each chain takes its length from the sequence, then is toured from its own scan input:
  # gate groups, then leaves within a group, then flip-flops within a leaf.
  set offset 0
  foreach chain $members {
    set length [llength [dict get $chains $chain flops]]
    set share [lrange $sequence $offset [expr {$offset + $length - 1}]]
    incr offset $length

    set by_gate {}
    foreach entry $share {
      lassign $entry leaf flop
      dict update by_gate [gate_of [[$flop findITerm CLK] getNet]] leaves {
        dict lappend leaves $leaf $entry
      }
    }
    set here [dict get $chains $chain start]
    set gate_items {}
    dict for {gate leaves} $by_gate {
      set points {}
      dict for {leaf entries} $leaves {
        lappend points {*}[lmap entry $entries {lindex $entry 2}]
      }
      lappend gate_items [list [mean_point $points] $gate]
    }
    set order {}
    foreach gate [tour $gate_items $here] {
      set leaf_items {}
      dict for {leaf entries} [dict get $by_gate $gate] {
        lappend leaf_items [list [mean_point [lmap entry $entries {lindex $entry 2}]] $leaf]
      }
      foreach leaf [tour $leaf_items $here] {
        set flop_items [lmap entry [dict get $by_gate $gate $leaf] {list [lindex $entry 2] [lindex $entry 1]}]
        foreach flop [tour $flop_items $here] {
          lappend order $flop
          set here [center $flop]
        }
      }
    }

    # A chain must not end on the first stage of a synchronizer.
    foreach pattern $no_end {
      if {[string match $pattern [[lindex $order end] getName]]} {
        set order [lreplace $order end-1 end [lindex $order end] [lindex $order end-1]]
        break
      }
    }

    # STITCH
    # The chain starts behind a buffer at the scan input port, which every input port must have.
    # Placement buffers the ports before the chains are stitched, so the buffer is added here if
    # there is none.
    set port [dict get $chains $chain port]
    set previous [$port getNet]
    set loads [lmap iterm [$previous getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] == 1 && [regexp {^BUF} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
      set previous [[[[lindex $loads 0] getInst] findITerm Y] getNet]
    } else {
      foreach iterm $loads {
        $iterm disconnect
      }
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] "scan_in_buffer_$chain"]
      [$buffer findITerm A] connect $previous
      set previous [odb::dbNet_create $block "scan_in_buffered_$chain"]
      [$buffer findITerm Y] connect $previous
      foreach iterm $loads {
        $iterm connect $previous
      }
      $buffer setLocation {*}[lmap value [dict get $chains $chain start] {expr {$value}}]
      $buffer setPlacementStatus PLACED
      # The setup repair, which runs with hold released, would take it out again.
      $buffer setDoNotTouch 1
    }
    foreach flop $order {
      set scan_input [$flop findITerm SI]
      $scan_input disconnect
      $scan_input connect $previous
      set previous [[$flop findITerm QN] getNet]
    }
    set end [dict get $chains $chain end]
    $end disconnect
    if {[dict get $chains $chain end_inverted]} {
      set inverter [odb::dbInst_create $block [[ord::get_db] findMaster INVx2_ASAP7_75t_R] "scan_order_inverter_$chain"]
      [$inverter findITerm A] connect $previous
      set previous [odb::dbNet_create $block "scan_order_inverted_$chain"]
      [$inverter findITerm Y] connect $previous
      $inverter setLocation {*}[[lindex $order end] getLocation]
      $inverter setPlacementStatus PLACED
    }
    $end connect $previous

    # Links that cross to another leaf net or to another clock gate
    set leaf_crossings 0
    set gate_crossings 0
    for {set i 1} {$i < [llength $order]} {incr i} {
      set a [[[lindex $order [expr {$i - 1}]] findITerm CLK] getNet]
      set b [[[lindex $order $i] findITerm CLK] getNet]
      if {$a ne $b} {
        incr leaf_crossings
        if {[gate_of $a] ne [gate_of $b]} {
          incr gate_crossings
        }
      }
    }
    lappend order_report [format "chain %d clock %s flops %d leaf_crossings %d gate_crossings %d" \
      $chain $clock [llength $order] $leaf_crossings $gate_crossings]
    lappend report [list $chain $clock [llength $order] [[lindex $order 0] getName] [[lindex $order end] getName]]
  }
}

# STRANDED LINK CELLS
# Buffers and inverters that repair put on the old links now drive nothing and are removed.
set removed 0
set again 1
while {$again} {
  set again 0
  set kept {}
  foreach inst [lsort -unique $::scan_link_cells] {
    set net [[$inst findITerm Y] getNet]
    if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} {
      lappend kept $inst
      continue
    }
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
    incr removed
    set again 1
  }
  set ::scan_link_cells $kept
}
puts "scan order: removed $removed link cells left without a load"

# CHAIN REPORT
# The placed chains keep their report, and the ordered ones get one in the same form. End cells
# do not change, since every chain keeps its length.
if {[info exists ::env(SCAN_CHAIN_REPORT)]} {
  set old {}
  set file [open $::env(SCAN_CHAIN_REPORT)]
  foreach line [split [read $file] \n] {
    if {[regexp {^chain (\d+) .* end_cell (\S+)$} $line -> chain end_cell]} {
      dict set old $chain [list $line $end_cell]
    }
  }
  close $file
  foreach entry $report {
    lassign $entry chain clock flops first last
    if {![dict exists $old $chain]} {
      error "scan order: chain $chain is not in $::env(SCAN_CHAIN_REPORT)"
    }
    set clock_field [expr {[string match "* clock *" [lindex [dict get $old $chain] 0]] ? " clock $clock" : ""}]
    dict set old $chain [list [format "chain %d%s flops %d first %s last %s end_cell %s" $chain $clock_field \
      $flops $first $last [lindex [dict get $old $chain] 1]] {}]
  }
  set file [open $::env(SCAN_ORDER_REPORT) w]
  foreach chain [lsort -integer [dict keys $old]] {
    puts $file [lindex [dict get $old $chain] 0]
  }
  close $file
  set file [open [file rootname $::env(SCAN_ORDER_REPORT)]_crossings.txt w]
  puts $file [join $order_report \n]
  close $file
}
puts [join $order_report \n]
