# CLOCK TRUNK
# The first pass of the tree builder joins the 40 loads above the clock gates in twos, five
# levels deep, because it judges the whole tree deep. Built again on the clock net alone, with
# the gated subtrees standing, the trunk leaves the routed registers about 65 ps earlier at the
# slow corner.
clock_tree_synthesis -clk_nets lookup_clk

# LEAF SIZES
# The tree builder gives almost every leaf a BUFx12f, about twice the drive that its 20 to 30
# register clock pins need, and those leaves drew over half of the clock power. Each leaf that
# drives only registers or an SRAM takes the smallest cell of CLOCK_LEAF_CELLS whose slew at its
# loads stays within CLOCK_LEAF_SLEW at the slow corner, or the largest where none does. The
# smaller input pins also unload the level above, so the mean register arrival hardly moves. The
# SRAM leaves are sized before the SRAM clock step moves them up the tree.
estimate_parasitics -placement
set block [ord::get_db_block]
set leaves {}
set nets [list [[$block findBTerm lookup_clk] getNet]]
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[string match ICG* [$master getName]]} {
      lappend nets [[$inst findITerm GCLK] getNet]
      continue
    }
    if {[$master isSequential] || [$master isBlock]} continue
    set output [$inst findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    lappend nets [$output getNet]
    set cell [get_cells [$inst getName]]
    if {![get_property [get_property $cell liberty_cell] is_buffer]} continue
    set loads {}
    foreach load [[$output getNet] getITerms] {
      if {![$load isInputSignal]} continue
      set load_master [[$load getInst] getMaster]
      set gate [string match ICG* [$load_master getName]]
      if {$gate || !([$load_master isSequential] || [$load_master isBlock])} {
        set loads {}
        break
      }
      lappend loads [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]]
    }
    if {[llength $loads]} {
      lappend leaves [list $cell $loads]
    }
  }
}

set aim $::env(CLOCK_LEAF_SLEW)
foreach leaf $leaves {
  lassign $leaf cell loads
  foreach size $::env(CLOCK_LEAF_CELLS) {
    replace_cell $cell $size
    set slew 0
    foreach pin $loads {
      set slew [expr {max($slew, [get_property $pin slew_max])}]
    }
    if {$slew <= $aim} break
  }
}
puts "leaf sizes: [llength $leaves] leaves sized for $aim ps at their loads"
detailed_placement

# PORT BUDGETS
# The hop budgets count from the mean clock arrival at the registers, which exists only once
# the tree is built, so the constraints are read again before any repair.
set ::clock_tree_built 1
source $::env(SLICE_SDC)
estimate_parasitics -placement

# SCAN ORDER
source $::env(SCAN_ORDER_TCL)
estimate_parasitics -placement

# SRAM CLOCKS
source $::env(SRAM_CLOCK_TCL)

# SETUP REPAIR
source [file join [file dirname [info script]] .. hold_release.tcl]
release_hold
repair_timing_helper -setup

# PORT CLOCK GATES
source $::env(PORT_GATES_TCL)

# REPAIR
# Hold is repaired after detailed routing, where the wires are known. On global routes the repair
# put in 1,637 hold buffers, of which 988 were not needed once routed (release 1.2).
repair_timing_helper -setup
restore_hold 1
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
