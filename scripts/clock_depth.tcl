# LOAD
# One corner a session, with the level's own SPEF.
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(DATABASE)
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
read_sdc $::env(SDC)
source $::env(RC_TCL)
read_spef $::env(SPEF)
set clock $::env(CLOCK)
set block [ord::get_db_block]
if {[get_clocks -quiet $clock] eq ""} {
  error "no clock $clock in $::env(SDC)"
}

# Early and late arrival of the transition that a rising clock edge causes at the pin. The tree
# may invert, so the edge is read from the report rather than assumed.
proc clock_window {pin} {
  with_output_to_variable text {report_arrival -digits 3 $pin}
  set number {(-?\d[\d.]*|---)}
  if {![regexp "\\($::clock \\^\\) r $number:$number f $number:$number" $text -> rise_early rise_late fall_early fall_late]} {
    error "no rising $::clock arrival at [get_full_name $pin]"
  }
  if {$rise_early ne "---"} {
    return [list $rise_early $rise_late]
  }
  return [list $fall_early $fall_late]
}

# Arrival midway between early and late
proc clock_arrival {pin} {
  lassign [clock_window $pin] early late
  expr {($early + $late) / 2}
}

# Derate spread, late minus early
proc clock_spread {pin} {
  lassign [clock_window $pin] early late
  expr {$late - $early}
}

proc iterm_pin {iterm} {
  get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

proc signal_iterms {inst direction} {
  set found {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} continue
    if {($direction eq "in" && [$iterm isInputSignal]) || ($direction eq "out" && [$iterm isOutputSignal])} {
      lappend found $iterm
    }
  }
  return $found
}

# CLOCK NETWORK
# Walk from the clock port through buffers and clock gates. Each cell keeps its parent, its
# kind, its depth and the arrivals at its clock input and output.
set port [$block findBTerm [get_full_name [lindex [get_property [get_clocks $clock] sources] 0]]]
if {$port eq "NULL"} {
  error "clock $clock has no port source"
}
set port_arrival [clock_arrival [get_ports [$port getName]]]
set cells {}
set sinks {}
set other_logic 0
set nets [list [list [$port getNet] "" 0]]
while {[llength $nets]} {
  lassign [lindex $nets 0] net parent depth
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin [iterm_pin $iterm]
    set name [get_full_name [$pin instance]]
    if {[$master isBlock]} {
      dict set sinks $name [dict create kind block group "[$master getName]/[[$iterm getMTerm] getName]" \
        parent $parent arrival [clock_arrival $pin] spread [clock_spread $pin]]
      continue
    }
    if {[string match ICG* [$master getName]]} {
      set output [$inst findITerm GCLK]
      dict set cells $name [dict create kind gate parent $parent depth [expr {$depth + 1}] \
        input [clock_arrival $pin] output [clock_arrival [iterm_pin $output]] loads 0]
      lappend nets [list [$output getNet] $name [expr {$depth + 1}]]
      continue
    }
    if {[$master isSequential]} {
      dict set sinks $name [dict create kind register group registers parent $parent arrival [clock_arrival $pin] \
        spread [clock_spread $pin]]
      continue
    }
    set inputs [signal_iterms $inst in]
    set outputs [signal_iterms $inst out]
    if {[llength $inputs] == 1 && [llength $outputs] == 1} {
      set output [lindex $outputs 0]
      dict set cells $name [dict create kind buffer parent $parent depth [expr {$depth + 1}] \
        input [clock_arrival $pin] output [clock_arrival [iterm_pin $output]] loads 0]
      lappend nets [list [$output getNet] $name [expr {$depth + 1}]]
      continue
    }
    incr other_logic
  }
}
if {![dict size $sinks]} {
  error "no sinks on $clock"
}
dict for {name sink} $sinks {
  set parent [dict get $sink parent]
  if {$parent ne ""} {
    dict set cells $parent loads [expr {[dict get $cells $parent loads] + 1}]
  }
}
dict for {name cell} $cells {
  set parent [dict get $cell parent]
  if {$parent ne ""} {
    dict set cells $parent loads [expr {[dict get $cells $parent loads] + 1}]
  }
}

# PARASITICS
# Every driver on the clock network that has loads must be annotated from the SPEF. A buffer
# that drives nothing is counted apart.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated 0
foreach line [split $annotation \n] {
  set pin_name [string trim $line]
  if {$pin_name eq "" || [string match "Found *" $pin_name]} continue
  set owner [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]
  if {$pin_name eq [$port getName] || ([dict exists $cells $owner] && [dict get $cells $owner loads] > 0)} {
    incr unannotated
  }
}
if {$unannotated} {
  error "$unannotated clock drivers have no parasitics"
}

# PATH SPLIT
# A sink's arrival is the clock pin's own arrival, then cell and wire delays down to it. A
# macro whose driver is a leaf buffer of its own has that buffer and its wires counted apart as
# its branch, from the net where the leaf is tapped.
proc split_path {name} {
  upvar #0 sinks sinks cells cells port_arrival port_arrival
  set sink [dict get $sinks $name]
  set parts [dict create port $port_arrival buffers 0 buffer_delay 0.0 gates 0 gate_delay 0.0 \
    branch 0.0 wire 0.0]
  set below [dict get $sink arrival]
  set parent [dict get $sink parent]
  if {[dict get $sink kind] eq "block" && $parent ne "" && [dict get $cells $parent kind] eq "buffer"
      && [dict get $cells $parent loads] == 1} {
    set leaf [dict get $cells $parent]
    set tap [dict get $leaf parent]
    set tap_arrival [expr {$tap eq "" ? $port_arrival : [dict get $cells $tap output]}]
    dict set parts branch [expr {$below - $tap_arrival}]
    set below $tap_arrival
    set parent $tap
  }
  while {$parent ne ""} {
    set cell [dict get $cells $parent]
    dict set parts wire [expr {[dict get $parts wire] + $below - [dict get $cell output]}]
    set delay [expr {[dict get $cell output] - [dict get $cell input]}]
    if {[dict get $cell kind] eq "gate"} {
      dict incr parts gates
      dict set parts gate_delay [expr {[dict get $parts gate_delay] + $delay}]
    } else {
      dict incr parts buffers
      dict set parts buffer_delay [expr {[dict get $parts buffer_delay] + $delay}]
    }
    set below [dict get $cell input]
    set parent [dict get $cell parent]
  }
  dict set parts wire [expr {[dict get $parts wire] + $below - $port_arrival}]
  dict set parts arrival [dict get $sink arrival]
  return $parts
}

set parts {}
foreach name [dict keys $sinks] {
  dict set parts $name [split_path $name]
}

# SINK GROUPS
# Registers that a port or a block pin feeds (in) or that feed it (out). A pattern with a slash
# names pins of a block.
proc registers_at_ports {direction patterns} {
  set found {}
  foreach pattern $patterns {
    set origins [expr {[string first / $pattern] < 0 ? [get_ports -quiet $pattern] : [get_pins -quiet $pattern]}]
    foreach origin $origins {
      if {$direction eq "in"} {
        set pins [get_fanout -from $origin -endpoints_only]
      } else {
        set pins [get_fanin -to $origin -startpoints_only]
      }
      foreach pin $pins {
        if {[get_property $pin is_port]} continue
        set name [get_full_name [$pin instance]]
        if {[dict exists $::sinks $name] && [dict get $::sinks $name kind] eq "register"} {
          dict set found $name 1
        }
      }
    }
  }
  return [dict keys $found]
}

proc behind_gate {name} {
  set parent [dict get $::sinks $name parent]
  while {$parent ne ""} {
    if {[dict get $::cells $parent kind] eq "gate"} {
      return 1
    }
    set parent [dict get $::cells $parent parent]
  }
  return 0
}

set groups {}
set registers [lmap name [dict keys $sinks] { expr {[dict get $sinks $name kind] eq "register" ? $name : [continue]} }]
lappend groups "registers" $registers
lappend groups "  ungated" [lmap name $registers { expr {[behind_gate $name] ? [continue] : $name} }]
lappend groups "  behind a clock gate" [lmap name $registers { expr {[behind_gate $name] ? $name : [continue]} }]
foreach {label direction patterns} $::env(PORT_GROUPS) {
  set members [registers_at_ports $direction $patterns]
  if {![llength $members]} {
    error "no $label registers at [join $patterns]"
  }
  lappend groups "  $label" $members
}
set block_groups {}
dict for {name sink} $sinks {
  if {[dict get $sink kind] eq "block"} {
    dict lappend block_groups [dict get $sink group] $name
  }
}
dict for {label members} $block_groups {
  lappend groups $label $members
}

# REPORT
set report [open $::env(REPORT) w]
proc say {text} {
  puts $::report $text
  puts $text
}

proc mean {values} {
  expr {[llength $values] ? [tcl::mathop::+ 0.0 {*}$values] / [llength $values] : 0.0}
}

set register_mean [mean [lmap name $registers { dict get $parts $name arrival }]]
set buffer_count [llength [lmap cell [dict values $cells] { expr {[dict get $cell kind] eq "buffer" ? 1 : [continue]} }]]
set gate_count [expr {[dict size $cells] - $buffer_count}]
set unloaded [lmap name [dict keys $cells] { expr {[dict get $cells $name loads] ? [continue] : $name} }]
say [format "%s, corner %s, %s: %d sinks, %d buffers, %d clock gates, %d other cells on the clock" \
  [$block getName] $::env(CORNER) $clock [dict size $sinks] $buffer_count $gate_count $other_logic]
if {[llength $unloaded]} {
  say [format "%d clock cells drive nothing: %s" [llength $unloaded] [join [lsort -dictionary $unloaded]]]
}
say [format "clock pin %.1f ps, mean register arrival %.1f ps (midway between early and late, in ps)" \
  $port_arrival $register_mean]
say ""
say [format "%-28s %6s %7s %7s %7s %5s %7s %5s %7s %7s %7s" \
  group sinks arrival min max bufs "buf ps" gates "gate ps" branch wire]
foreach {label members} $groups {
  if {![llength $members]} {
    say [format "%-28s %6d" $label 0]
    continue
  }
  set arrivals [lmap name $members { dict get $parts $name arrival }]
  set columns {}
  foreach key {buffers buffer_delay gates gate_delay branch wire port} {
    dict set columns $key [mean [lmap name $members { dict get $parts $name $key }]]
  }
  set total [tcl::mathop::+ {*}[lmap key {buffer_delay gate_delay branch wire port} { dict get $columns $key }]]
  if {abs($total - [mean $arrivals]) > 0.05} {
    error [format "%s: parts add to %.2f ps against %.2f ps" $label $total [mean $arrivals]]
  }
  say [format "%-28s %6d %7.1f %7.1f %7.1f %5.1f %7.1f %5.1f %7.1f %7.1f %7.1f" \
    $label [llength $members] [mean $arrivals] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] \
    [dict get $columns buffers] [dict get $columns buffer_delay] [dict get $columns gates] \
    [dict get $columns gate_delay] [dict get $columns branch] [dict get $columns wire]]
}

# LEVELS
say ""
say [format "%-6s %7s %6s %9s %9s %9s %7s" depth buffers gates "buf ps" "gate ps" "wire in" sinks]
set deepest [tcl::mathfunc::max {*}[lmap cell [dict values $cells] { dict get $cell depth }]]
for {set depth 1} {$depth <= $deepest} {incr depth} {
  set buffer_delays {}
  set gate_delays {}
  set wires {}
  dict for {name cell} $cells {
    if {[dict get $cell depth] != $depth} continue
    set delay [expr {[dict get $cell output] - [dict get $cell input]}]
    if {[dict get $cell kind] eq "gate"} {
      lappend gate_delays $delay
    } else {
      lappend buffer_delays $delay
    }
    set parent [dict get $cell parent]
    lappend wires [expr {[dict get $cell input] - ($parent eq "" ? $port_arrival : [dict get $cells $parent output])}]
  }
  set hanging 0
  dict for {name sink} $sinks {
    set parent [dict get $sink parent]
    if {$parent ne "" && [dict get $cells $parent depth] == $depth} {
      incr hanging
    }
  }
  say [format "%-6d %7d %6d %9.1f %9.1f %9.1f %7d" $depth [llength $buffer_delays] [llength $gate_delays] \
    [mean $buffer_delays] [mean $gate_delays] [mean $wires] $hanging]
}

# DERATE SPREAD
say ""
say "derate spread at the clock pins, late minus early arrival (ps)"
say [format "%-28s %6s %7s %7s %7s" group sinks mean min max]
foreach {label members} $groups {
  if {![llength $members]} {
    say [format "%-28s %6d" $label 0]
    continue
  }
  set spreads [lmap name $members { dict get $sinks $name spread }]
  say [format "%-28s %6d %7.1f %7.1f %7.1f" $label [llength $members] [mean $spreads] \
    [tcl::mathfunc::min {*}$spreads] [tcl::mathfunc::max {*}$spreads]]
}

# BLOCK CLOCK PINS
say ""
say [format "%-50s %7s %+7s %5s %7s %5s %7s %7s %7s" "block clock pin" arrival "mean" bufs "buf ps" gates "gate ps" branch wire]
dict for {label members} $block_groups {
  foreach name [lsort -dictionary $members] {
    set split [dict get $parts $name]
    say [format "%-50s %7.1f %+7.1f %5d %7.1f %5d %7.1f %7.1f %7.1f" $name [dict get $split arrival] \
      [expr {[dict get $split arrival] - $register_mean}] [dict get $split buffers] [dict get $split buffer_delay] \
      [dict get $split gates] [dict get $split gate_delay] [dict get $split branch] [dict get $split wire]]
  }
}
close $report
