source [file join [file dirname [info script]] hold_path_parts.tcl]

# LOAD
# The placed database as the flow's clock tree stage loads it, both corners in one session.
require_env {SLOW_LIBS FAST_LIBS DATABASE SDC RC_TCL PRE_CTS_TCL DONT_USE_CELLS CTS_ARGS REBUILD_ARGS
  CLOCK_PORT FIRST REBUILT}
require_files [concat $::env(SLOW_LIBS) $::env(FAST_LIBS) $::env(DATABASE) $::env(SDC) $::env(RC_TCL) \
  $::env(PRE_CTS_TCL)]
define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(DATABASE)
read_sdc $::env(SDC)
source $::env(RC_TCL)
set block [ord::get_db_block]
if {[$block findBTerm $::env(CLOCK_PORT)] eq "NULL"} {
  error "no port $::env(CLOCK_PORT)"
}

# TREE REPORT
# One line for each cell that drives a clock net: its depth below the port, its loads by kind,
# the pin and wire capacitance of its net and the worst slew at its loads.
proc cell_kind {master} {
  if {[string match ICG* $master]} {
    return gate
  }
  if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
    return buffer
  }
  if {[string match fakeram* $master]} {
    return macro
  }
  return register
}

proc net_capacitance {net} {
  with_output_to_variable text {report_net -digits 4 $net}
  set pin 0.0
  set wire 0.0
  if {![regexp {Pin capacitance: [0-9.]+-([0-9.]+)} $text -> pin]} {
    regexp {Pin capacitance: ([0-9.]+)} $text -> pin
  }
  regexp {Wire capacitance: ([0-9.]+)} $text -> wire
  list $pin $wire
}

proc load_slew {net} {
  set worst 0.0
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  }
  return $worst
}

proc write_tree {path} {
  set ::leaves {}
  set output [open $path w]
  puts $output "name,master,kind,depth,fanout,registers,gates,buffers,macros,pin_ff,wire_ff,slew_ps"
  set queue [list [list [[[ord::get_db_block] findBTerm $::env(CLOCK_PORT)] getNet] 0]]
  while {[llength $queue]} {
    lassign [lindex $queue 0] net depth
    set queue [lrange $queue 1 end]
    set counts [dict create register 0 gate 0 buffer 0 macro 0]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        continue
      }
      set inst [$iterm getInst]
      set kind [cell_kind [[$inst getMaster] getName]]
      dict incr counts $kind
      if {$kind in {buffer gate}} {
        foreach pin [$inst getITerms] {
          if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
            lappend queue [list [$pin getNet] [expr {$depth + 1}]]
          }
        }
      }
    }
    if {$driver eq ""} continue
    set sta_net [get_nets [$net getName]]
    set master [[$driver getMaster] getName]
    if {[cell_kind $master] eq "buffer" && ![dict get $counts buffer] && ![dict get $counts gate]} {
      dict set ::leaves [$driver getName] $driver
    }
    puts $output [join [concat [list [$driver getName] $master [cell_kind $master] $depth \
      [tcl::mathop::+ {*}[dict values $counts]]] [dict values $counts] [net_capacitance $sta_net] \
      [list [format %.1f [load_slew $sta_net]]]] ,]
  }
  close $output
}

# FIRST PASS
source $::env(PRE_CTS_TCL)
repair_clock_inverters
set_dont_use $::env(DONT_USE_CELLS)
clock_tree_synthesis {*}$::env(CTS_ARGS)
estimate_parasitics -placement
write_tree $::env(FIRST)
detailed_placement
estimate_parasitics -placement

# TRUNK REBUILD
# The first pass leaves the clock propagated. IDEAL_REBUILD takes that back, to see what the
# builder picks on an ideal clock.
if {[info exists ::env(IDEAL_REBUILD)] && $::env(IDEAL_REBUILD)} {
  unset_propagated_clock [all_clocks]
}
# GATE_NETS has the nets behind the clock gates built again as well.
set rebuild $::env(REBUILD_ARGS)
if {[info exists ::env(GATE_NETS)] && $::env(GATE_NETS)} {
  set nets [list [[[$block findBTerm $::env(CLOCK_PORT)] getNet] getName]]
  foreach inst [$block getInsts] {
    if {[cell_kind [[$inst getMaster] getName]] eq "gate"} {
      lappend nets [[[signal_iterm $inst out] getNet] getName]
    }
  }
  lappend rebuild -clk_nets $nets
}
clock_tree_synthesis {*}$rebuild
detailed_placement
estimate_parasitics -placement
write_tree $::env(REBUILT)

# LEAF SIZES
# Each leaf of the rebuilt tree, a buffer that drives registers or macros alone, is given
# every cell of SIZES in turn, the worst slew at its loads is read, and then the leaf gets its
# own cell back.
if {[info exists ::env(SIZES)] && $::env(SIZES) ne ""} {
  require_env {SWEEP}
  set sizes $::env(SIZES)
  set output [open $::env(SWEEP) w]
  puts $output "name,master,fanout,[join $sizes ,]"
  puts $output "area_um2,,,[join [lmap size $sizes {
    set master [[ord::get_db] findMaster $size]
    if {$master eq "NULL"} { error "no cell $size" }
    format %.5f [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  }] ,]"
  dict for {name inst} $::leaves {
    set net [[signal_iterm $inst out] getNet]
    set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? 1 : [continue]} }]
    set cell [get_cells [$inst getName]]
    set own [[$inst getMaster] getName]
    set sta_net [get_nets [$net getName]]
    set row [list [$inst getName] $own [llength $loads]]
    foreach size $sizes {
      replace_cell $cell $size
      lappend row [format %.1f [load_slew $sta_net]]
    }
    replace_cell $cell $own
    puts $output [join $row ,]
  }
  close $output
}
