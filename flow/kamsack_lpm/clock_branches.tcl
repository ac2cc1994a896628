# CLOCK BRANCHES
# Built as one tree, the lookup clock reaches the slice pins through a line of six levels, and the
# top's registers are balanced to the slices' latest register. The registers' trunk is therefore
# built again with the slices off the tree, and the slices get a branch of their own from the
# clock port. The two sides are then balanced with delay cells so that the slices' mean register
# arrival leads the top's by SLICE_CLOCK_LEAD ps at the slow corner, as in the hop budgets.
set block [ord::get_db_block]
set clock_net [[$block findBTerm lookup_clk] getNet]

proc register_mean {corner} {
  set total 0.0
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} continue
    set pin [get_pins -quiet [$inst getName]/CLK]
    if {$pin eq ""} continue
    with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
    if {![regexp {\(lookup_clk \^\) r (-?\d[\d.]*):(-?\d[\d.]*)} $text -> early late]} continue
    set total [expr {$total + ($early + $late) / 2}]
    incr count
  }
  if {$count == 0} {
    error "clock branches: no register on lookup_clk"
  }
  expr {$total / $count}
}

proc pin_mean {pins corner} {
  set total 0.0
  foreach iterm $pins {
    set pin [get_pins [[$iterm getInst] getName]/lookup_clk]
    with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
    if {![regexp {\(lookup_clk \^\) r (-?\d[\d.]*):(-?\d[\d.]*)} $text -> early late]} {
      error "clock branches: no lookup_clk arrival at [get_full_name $pin]"
    }
    set total [expr {$total + ($early + $late) / 2}]
  }
  expr {$total / [llength $pins]}
}

# REGISTER TRUNK
set slice_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst findITerm lookup_clk] ne "NULL"} {
    lappend slice_pins [$inst findITerm lookup_clk]
  }
}
foreach iterm $slice_pins {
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
foreach iterm $slice_pins {
  $iterm connect $branch_net
}
# Without a bound the tree builder skews the slices along the chain for the hop paths, which the
# hop budgets do not allow, since they count from the mean arrival. The branch crosses up to
# 450 um to reach the slices, so it takes the strongest buffers and long steps between them.
clock_tree_synthesis -clk_nets clock_slices -buf_list $::env(SLICE_BRANCH_CELLS) \
  -root_buf [lindex $::env(SLICE_BRANCH_CELLS) 0] -distance_between_buffers $::env(SLICE_BRANCH_STEP) \
  -max_skew $::env(SLICE_BRANCH_SKEW)
detailed_placement
estimate_parasitics -placement

# BRANCH DELAY
# One delay cell at a time goes in front of whichever side is early, the slice branch or the
# register trunk, until the slices lead the top's registers by SLICE_CLOCK_LEAD ps within 10 ps.
set insertion $::env(SLICE_INSERTION)
set lead $::env(SLICE_CLOCK_LEAD)
set trunk_input $clock_net
proc delay_ahead {loads upstream name} {
  set block [ord::get_db_block]
  set delay [odb::dbInst_create $block [[ord::get_db] findMaster $::env(SLICE_DELAY_CELL)] $name]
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
  return $delayed
}

set top_mean [register_mean slow]
set slice_mean [expr {[pin_mean $slice_pins slow] + $insertion}]
puts [format "clock branches: top registers %.1f ps, slice registers %.1f ps at slow" $top_mean $slice_mean]
for {set step 0} {$step < 12} {incr step} {
  set gap [expr {$top_mean - $slice_mean - $lead}]
  if {abs($gap) <= 10.0} break
  if {$gap > 0} {
    delay_ahead [list [$root findITerm A]] [[$root findITerm A] getNet] "clock_slice_delay_$step"
  } else {
    set loads [lmap iterm [$trunk_input getITerms] {
      expr {[$iterm isInputSignal] && [$iterm getInst] ne $root && ![string match clock_slice_delay_* [[$iterm getInst] getName]] ? $iterm : [continue]}}]
    set trunk_input [delay_ahead $loads $trunk_input "clock_trunk_delay_$step"]
  }
  detailed_placement
  estimate_parasitics -placement
  set top_mean [register_mean slow]
  set slice_mean [expr {[pin_mean $slice_pins slow] + $insertion}]
  puts [format "clock branches: %d delay cells, top registers %.1f ps, slice registers %.1f ps at slow" \
    [expr {$step + 1}] $top_mean $slice_mean]
}
if {abs($top_mean - $slice_mean - $lead) > 10.0} {
  error [format "clock branches: slices at %.1f ps against the top's %.1f ps after 12 delay cells" $slice_mean $top_mean]
}
