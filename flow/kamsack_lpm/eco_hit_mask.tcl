# LOAD
read_db $::env(DATABASE)
set block [ord::get_db_block]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set report [open $::env(REPORT) w]

set places_before {}
foreach inst [$block getInsts] {
  dict set places_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] \
    [$inst getOrient] [$inst getPlacementStatus]]
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
  lassign [center $a] ax ay
  lassign [center $b] bx by
  expr {abs($ax - $bx) + abs($ay - $by)}
}

proc input_terms {inst} {
  lmap iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { set iterm } else { continue }
  }
}

proc output_term {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "[$inst getName] has no output"
}

# A spare is free while every input sits on a tie cell's net and its output drives nothing.
proc is_free {inst} {
  set output [output_term $inst]
  if {[$output getNet] ne "NULL"} {
    return 0
  }
  foreach iterm [input_terms $inst] {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return 0
    }
    set tied 0
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal] && [string match TIE* [[[$driver getInst] getMaster] getName]]} {
        set tied 1
      }
    }
    if {!$tied} {
      return 0
    }
  }
  return 1
}

# SPARE GROUPS
# Spares are named spare_GROUP_KIND_N by the placement stage.
set groups {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_([^_]+)_(inv|nor2)_[0-9]+$} [$inst getName] -> group kind] && [is_free $inst]} {
    dict lappend groups $group [list $kind $inst]
  }
}

proc take {groups_name group kind} {
  upvar $groups_name groups
  set members [dict get $groups $group]
  set index [lsearch -index 0 $members $kind]
  if {$index < 0} {
    return ""
  }
  set inst [lindex $members $index 1]
  dict set groups $group [lreplace $members $index $index]
  return $inst
}

proc detach {inst touched_name} {
  upvar $touched_name touched
  foreach iterm [input_terms $inst] {
    set net [$iterm getNet]
    dict set touched [$net getName] 1
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm disconnect
    $net setDoNotTouch $held
  }
}

# HIT MASK
# For each lane the hit register's D becomes NOR2(INV(hit), uncorrectable), taken from the D
# pins of the two port registers, so the mask sees the same reset and swap-back as both flags.
set touched {}
set used {}
foreach lane {0 1} {
  set hit [$block findInst "u_egress.res${lane}_hit\$_DFF_P_"]
  set flag [$block findInst "u_egress.res${lane}_uncorrectable\$_DFF_P_"]
  if {$hit eq "NULL" || $flag eq "NULL"} {
    error "lane $lane: result port registers not found"
  }
  set hit_d [[$hit findITerm D] getNet]
  set flag_d [[$flag findITerm D] getNet]

  set best ""
  foreach group [dict keys $groups] {
    set members [dict get $groups $group]
    if {[lsearch -index 0 $members inv] < 0 || [lsearch -index 0 $members nor2] < 0} continue
    set nor [lindex $members [lsearch -index 0 $members nor2] 1]
    set cost [distance $nor $hit]
    if {$best eq "" || $cost < [lindex $best 1]} {
      set best [list $group $cost]
    }
  }
  if {$best eq ""} {
    error "lane $lane: no spare group with a free inverter and NOR2 is left"
  }
  set group [lindex $best 0]
  set inverter [take groups $group inv]
  set nor [take groups $group nor2]
  foreach inst [list $inverter $nor] {
    $inst setDoNotTouch 0
    detach $inst touched
  }

  set inverted [odb::dbNet_create $block "u_egress.lane${lane}_hit_inverted"]
  set masked [odb::dbNet_create $block "u_egress.lane${lane}_result_hit"]
  [$hit findITerm D] disconnect
  [$inverter findITerm A] connect $hit_d
  [$inverter findITerm Y] connect $inverted
  [$nor findITerm A] connect $inverted
  [$nor findITerm B] connect $flag_d
  [$nor findITerm Y] connect $masked
  [$hit findITerm D] connect $masked
  foreach net [list $hit_d $flag_d $inverted $masked] {
    dict set touched [$net getName] 1
  }

  foreach inst [list $inverter $nor] {
    lappend used [$inst getName]
    puts $report [format "lane %s: %-22s %-22s %6.1f um from %s" $lane [$inst getName] \
      [[$inst getMaster] getName] [expr {[distance $inst $hit] / 1000.0}] [$hit getName]]
  }
  puts $report "lane $lane: [$hit getName] D from [$masked getName], was [$hit_d getName]; flag from [$flag_d getName]"
}

# ROUTING
# Only the nets whose pins changed lose their wires. The router then routes them in place and
# may move the wires of neighbours, but it places no cell.
global_route -start_incremental
dict for {name flag} $touched {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -output_drc $::env(DRC_REPORT) -verbose 0

# NO CELL MAY CHANGE
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set place [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
  if {![dict exists $places_before $name] || [dict get $places_before $name] ne $place} {
    puts $report "cell changed: $name $place"
    incr changed
  }
}
if {[llength [$block getInsts]] != [dict size $places_before]} {
  puts $report "cell count changed: [dict size $places_before] to [llength [$block getInsts]]"
  incr changed
}
puts $report "nets routed again: [join [lsort [dict keys $touched]] { }]"
puts $report "spares used: [join $used { }]"
close $report
if {$changed} {
  error "the ECO changed $changed cells"
}
write_db $::env(OUTPUT)
