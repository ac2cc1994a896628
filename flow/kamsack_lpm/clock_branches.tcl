# CLOCK BRANCHES
# Built as one tree, the lookup clock reaches the slice pins through a line of six levels, and the
# top's registers are balanced to the slices' latest register. The registers' trunk is therefore
# built again with the slices off the tree, and the slices get a branch of their own from the
# clock port. The two sides are then balanced with delay cells, at both corners, so that the mean
# clock arrival at the top's port registers lies as near as it can to every slice copy's mean
# register arrival, from which the port budgets, the keys' hold and the hop budgets all count.
set block [ord::get_db_block]
set clock_net [[$block findBTerm lookup_clk] getNet]
# The flow sources this file inside a procedure, so what the procedures below share is kept in
# global variables named branch_*.

# Early and late arrival of the rising clock edge at a pin, in one scene
proc clock_window {pin scene} {
  with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
  if {![regexp {\(lookup_clk \^\) r (-?\d[\d.]*):(-?\d[\d.]*)} $text -> early late]} {
    error "clock branches: no lookup_clk arrival at [get_full_name $pin]"
  }
  return [list $early $late]
}

proc clock_middle {pin scene} {
  lassign [clock_window $pin $scene] early late
  expr {($early + $late) / 2}
}

# Rising slew at a pin, midway between early and late
proc clock_slew {pin scene} {
  with_output_to_variable text {report_slews -scenes $scene -digits 3 $pin}
  if {![regexp {\^ (-?\d[\d.]*):(-?\d[\d.]*)} $text -> early late]} {
    error "clock branches: no slew at [get_full_name $pin]"
  }
  expr {($early + $late) / 2}
}

# PORT REGISTERS
# The registers behind the key inputs and ahead of the result outputs, whose mean arrival the
# top holds to the slices'.
set ::branch_port_registers {}
foreach {direction ports} [list in $::env(CLOCK_BALANCE_INPUTS) out $::env(CLOCK_BALANCE_OUTPUTS)] {
  foreach port [get_ports $ports] {
    if {$direction eq "in"} {
      set ends [get_fanout -from $port -endpoints_only]
    } else {
      set ends [get_fanin -to $port -startpoints_only]
    }
    foreach pin $ends {
      if {[get_property $pin is_port]} continue
      set cell [$pin instance]
      if {[string match ICG* [get_property $cell ref_name]]} continue
      set clock_pin [get_pins -quiet -of_objects $cell -filter "is_register_clock == 1"]
      if {$clock_pin ne ""} {
        dict set ::branch_port_registers [get_full_name $cell] $clock_pin
      }
    }
  }
}
if {![dict size $::branch_port_registers]} {
  error "clock branches: no register at $::env(CLOCK_BALANCE_INPUTS) $::env(CLOCK_BALANCE_OUTPUTS)"
}

proc port_mean {scene} {
  set total 0.0
  dict for {name pin} $::branch_port_registers {
    set total [expr {$total + [clock_middle $pin $scene]}]
  }
  expr {$total / [dict size $::branch_port_registers]}
}

# SLICE INSERTION
# Each copy's registers come the slice view's mean register arrival after its clock pin, read
# at the slew that the branch gives the pin (2.5 ps more at 10 ps of slew, at SS). Each scene
# takes its own view's report, as pairs of slew and arrival.
set ::branch_insertion [dict create slow $::env(SLICE_INSERTION) fast $::env(SLICE_FAST_INSERTION)]
dict for {scene table} $::branch_insertion {
  if {[llength $table] < 4 || [llength $table] % 2} {
    error "clock branches: the slice view gives no insertion table for the $scene scene"
  }
}

proc slice_insertion {scene slew} {
  set table [dict get $::branch_insertion $scene]
  set last [expr {[llength $table] - 2}]
  for {set i 2} {$i < $last && [lindex $table $i] < $slew} {incr i 2} {}
  lassign [lrange $table [expr {$i - 2}] [expr {$i + 1}]] slew0 time0 slew1 time1
  expr {$time0 + ($time1 - $time0) * ($slew - $slew0) / ($slew1 - $slew0)}
}

proc slice_means {scene} {
  lmap iterm $::branch_slice_pins {
    set pin [get_pins [[$iterm getInst] getName]/lookup_clk]
    expr {[clock_middle $pin $scene] + [slice_insertion $scene [clock_slew $pin $scene]]}
  }
}

# BALANCE
# The gap at a scene is the port registers' mean arrival, less the allowance and the lead, less
# a copy's mean. The worst gap over both scenes and all copies is what the delay cells minimize.
# The slice side holds more wire than the top's trunk, so its arrival grows less from FF to SS,
# and a balance at SS alone leaves the top's registers about 25 ps earlier against the slices
# at FF.
proc balance {} {
  set worst 0.0
  set offsets {}
  foreach scene {slow fast} {
    set port [expr {[port_mean $scene] - $::env(SLICE_CLOCK_ALLOWANCE) - $::env(SLICE_CLOCK_LEAD)}]
    set copies [slice_means $scene]
    set low [tcl::mathfunc::min {*}$copies]
    set high [tcl::mathfunc::max {*}$copies]
    set worst [expr {max($worst, abs($port - $low), abs($port - $high))}]
    dict set offsets $scene [list $port $low $high]
  }
  list $worst $offsets
}

proc say_balance {label state} {
  lassign $state worst offsets
  set text [format "clock branches: %s, worst gap %.1f ps" $label $worst]
  dict for {scene values} $offsets {
    lassign $values port low high
    append text [format ", %s: port registers %.1f ps, slices %.1f to %.1f ps" $scene $port $low $high]
  }
  puts $text
}

# REGISTER TRUNK
set ::branch_slice_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst findITerm lookup_clk] ne "NULL"} {
    lappend ::branch_slice_pins [$inst findITerm lookup_clk]
  }
}
foreach iterm $::branch_slice_pins {
  $iterm disconnect
}
clock_tree_synthesis -clk_nets lookup_clk -buf_list $::env(CLOCK_TRUNK_CELLS) -root_buf $::env(CLOCK_ROOT_CELL)

# SLICE BRANCH
set port_box [[$block findBTerm lookup_clk] getBBox]
set root [odb::dbInst_create $block [[ord::get_db] findMaster $::env(CLOCK_ROOT_CELL)] clock_slice_root]
[$root findITerm A] connect $clock_net
set branch_net [odb::dbNet_create $block clock_slices]
[$root findITerm Y] connect $branch_net
$root setLocation [$port_box xMin] [$port_box yMin]
$root setPlacementStatus PLACED
foreach iterm $::branch_slice_pins {
  $iterm connect $branch_net
}
# Without a bound the tree builder skews the slices along the chain for the hop paths, which the
# hop budgets do not allow, since they count from the mean arrival. The branch crosses up to
# 450 um to reach the slices, so it takes the strongest buffers and long steps between them.
clock_tree_synthesis -clk_nets clock_slices -buf_list $::env(SLICE_BRANCH_CELLS) \
  -root_buf [lindex $::env(SLICE_BRANCH_CELLS) 0] -distance_between_buffers $::env(SLICE_BRANCH_STEP) \
  -max_skew $::env(SLICE_BRANCH_SKEW)
detailed_placement

# ESTIMATES
# The balance reads wires estimated from the extraction rules, with which the routed wires are
# extracted. On the platform's wire values alone, release 1.3's slice pins read 28 ps and its
# port registers 20 ps later at SS than routed, against 1 ps earlier and 7 ps later here. Both
# sides are built before the rules are read, because a branch built on them came out with
# twice the skew between copies.
set_extraction_rules_file $::env(RCX_RULES)
estimate_parasitics -placement

# COPY TRIM
# The copies on short branches come earlier than those at the ends of the spine. A copy whose
# leaf drives it alone takes the size from SLICE_LEAF_CELLS (or keeps its own) that brings its
# mean at the slow scene nearest the latest copy's without passing it, and with no more slew at
# its pin than the latest copy has.
set latest [tcl::mathfunc::max {*}[slice_means slow]]
set latest_slew 0.0
foreach iterm $::branch_slice_pins {
  set pin [get_pins [[$iterm getInst] getName]/lookup_clk]
  set latest_slew [expr {max($latest_slew, [clock_slew $pin slow])}]
}
foreach iterm $::branch_slice_pins {
  set net [$iterm getNet]
  set leaf ""
  set loads 0
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      set leaf [$other getInst]
    } elseif {[$other isInputSignal]} {
      incr loads
    }
  }
  if {$leaf eq "" || $loads != 1 || $leaf eq $root} continue
  set pin [get_pins [[$iterm getInst] getName]/lookup_clk]
  set best [[$leaf getMaster] getName]
  set best_time [expr {[clock_middle $pin slow] + [slice_insertion slow [clock_slew $pin slow]]}]
  foreach cell $::env(SLICE_LEAF_CELLS) {
    $leaf swapMaster [[ord::get_db] findMaster $cell]
    estimate_parasitics -placement
    set time [expr {[clock_middle $pin slow] + [slice_insertion slow [clock_slew $pin slow]]}]
    if {$time <= $latest && $time > $best_time && [clock_slew $pin slow] <= $latest_slew} {
      set best $cell
      set best_time $time
    }
  }
  $leaf swapMaster [[ord::get_db] findMaster $best]
  estimate_parasitics -placement
  puts [format "clock branches: %s on %s, %.1f ps at slow against the latest copy's %.1f ps" \
    [[$iterm getInst] getName] $best $best_time $latest]
}
detailed_placement
estimate_parasitics -placement

# BRANCH DELAY
# Delay cells of the first kind go in one at a time in front of the early side, the slice
# branch or the register trunk, while each lowers the worst gap, and once more past that. The
# cells then take the faster kinds one at a time while that lowers the worst gap, which sets
# the balance to a few ps. The first kind is the one whose delay grows least from FF
# to SS (BUFx24 in SLVT, 1.51 times against 1.57 for BUFx8), which takes about 5 ps off the
# difference between the corners.
proc delay_ahead {loads upstream name} {
  set block [ord::get_db_block]
  set delay [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $::env(SLICE_DELAY_CELLS) 0]] $name]
  set delayed [odb::dbNet_create $block "${name}_net"]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $delayed
  }
  [$delay findITerm A] connect $upstream
  [$delay findITerm Y] connect $delayed
  set box [[$block findBTerm lookup_clk] getBBox]
  $delay setLocation [$box xMin] [$box yMin]
  $delay setPlacementStatus PLACED
  return $delay
}

proc settle {} {
  detailed_placement
  estimate_parasitics -placement
  balance
}

set state [balance]
say_balance "no delay cells" $state
lassign [dict get [lindex $state 1] slow] port low high
set side [expr {$port < ($low + $high) / 2 ? "trunk" : "slice"}]
set trunk_input $clock_net
set delays {}
for {set step 0} {$step < 16} {incr step} {
  if {$side eq "trunk"} {
    set loads [lmap iterm [$trunk_input getITerms] {
      expr {[$iterm isInputSignal] && [$iterm getInst] ne $root ? $iterm : [continue]}}]
    set delay [delay_ahead $loads $trunk_input "clock_trunk_delay_$step"]
    set trunk_input [[$delay findITerm Y] getNet]
  } else {
    set delay [delay_ahead [list [$root findITerm A]] [[$root findITerm A] getNet] "clock_slice_delay_$step"]
  }
  lappend delays $delay
  set trial [settle]
  say_balance "[llength $delays] delay cells" $trial
  set past [expr {[lindex $trial 0] >= [lindex $state 0]}]
  set state $trial
  if {$past} break
}
foreach cell [lrange $::env(SLICE_DELAY_CELLS) 1 end] {
  foreach delay $delays {
    set before [[$delay getMaster] getName]
    if {$before eq $cell} continue
    $delay swapMaster [[ord::get_db] findMaster $cell]
    set trial [settle]
    if {[lindex $trial 0] >= [lindex $state 0]} {
      $delay swapMaster [[ord::get_db] findMaster $before]
      set state [settle]
      break
    }
    set state $trial
    say_balance "[$delay getName] as $cell" $state
  }
}
say_balance "balanced with [llength $delays] delay cells on the [expr {$side eq "trunk" ? "register trunk" : "slice branch"}]" $state

# The stage goes on with the platform's wire values.
source $::env(SET_RC_TCL)
source $::env(PRE_CTS_TCL)
estimate_parasitics -placement

# WINDOW
if {[lindex $state 0] > $::env(SLICE_CLOCK_WINDOW)} {
  error [format "clock branches: the port registers lie up to %.1f ps from a slice copy, over %s ps" \
    [lindex $state 0] $::env(SLICE_CLOCK_WINDOW)]
}
