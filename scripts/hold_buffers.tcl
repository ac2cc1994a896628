# LOAD
# One corner a session, with the SPEF, in the flow's own mode, which times the scan shift
# paths at the functional period as the hold repair saw them.
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(DATABASE)
set ::clock_tree_built 1
unset -nocomplain ::env(SIGNOFF_MODE)
read_sdc $::env(SDC)
source $::env(RC_TCL)
read_spef $::env(SPEF)
# The constraints are read again on the wires, since their mean clock arrival depends on them.
read_sdc $::env(SDC)
set clocks $::env(CLOCKS)
set block [ord::get_db_block]
set mean {}
foreach clock $clocks {
  if {[get_clocks -quiet $clock] eq ""} {
    error "no clock $clock in $::env(SDC)"
  }
  dict set mean $clock [mean_clock_arrival $clock]
}

proc clock_arrival {pin clock} {
  with_output_to_variable text {report_arrival -digits 3 $pin}
  set number {(-?\d[\d.]*|---)}
  if {![regexp "\\($clock \\^\\) r $number:$number f $number:$number" $text -> rise_early rise_late fall_early fall_late]} {
    error "no rising $clock arrival at [get_full_name $pin]"
  }
  if {$rise_early ne "---"} {
    return [list $rise_early [expr {($rise_early + $rise_late) / 2}]]
  }
  return [list $fall_early [expr {($fall_early + $fall_late) / 2}]]
}

proc sta_name {inst} {
  get_full_name [get_cells [$inst getName]]
}

# HOLD BUFFERS
# The repair names its buffers by a prefix. A chain starts at a buffer whose driver is no hold
# buffer, and takes in every hold buffer below it.
set hold {}
foreach inst [$block getInsts] {
  if {[string match $::env(HOLD_PATTERN) [$inst getName]]} {
    dict set hold [sta_name $inst] $inst
  }
}
if {![dict size $hold]} {
  error "no instance matches $::env(HOLD_PATTERN)"
}

proc driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc single_iterm {inst direction} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} continue
    if {($direction eq "in" && [$iterm isInputSignal]) || ($direction eq "out" && [$iterm isOutputSignal])} {
      return $iterm
    }
  }
  error "[$inst getName] has no $direction pin"
}

set heads {}
dict for {name inst} $hold {
  set driver [driver_inst [[single_iterm $inst in] getNet]]
  if {$driver eq "" || ![dict exists $hold [sta_name $driver]]} {
    lappend heads $name
  }
}

proc chain_below {head} {
  set members [list $head]
  set loads 0
  set queue [list $head]
  while {[llength $queue]} {
    set inst [dict get $::hold [lindex $queue 0]]
    set queue [lrange $queue 1 end]
    set net [[single_iterm $inst out] getNet]
    incr loads [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [sta_name [$iterm getInst]]
      if {[dict exists $::hold $load]} {
        lappend members $load
        lappend queue $load
      } else {
        incr loads
      }
    }
  }
  return [list $members $loads]
}

# CLOCK PINS
# Each register's clock pin, its leaf net and the clock gate above it, if any.
set clock_pins {}
foreach pin [all_registers -clock_pins] {
  dict set clock_pins [get_full_name [$pin instance]] $pin
}

proc clock_source {pin} {
  set net [get_nets -of_objects $pin]
  set leaf [get_full_name $net]
  while {1} {
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {$driver eq ""} {
      return [list $leaf ""]
    }
    set cell [$driver instance]
    if {[string match ICG* [get_property $cell ref_name]]} {
      return [list $leaf [get_full_name $cell]]
    }
    set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == input"]]
  }
}

# PATH ENDS
# A path end is a port, a pin of a hardened block, or a register or macro pin. Block pins are
# taken like ports, because the block's own clock tree is hidden in its timing view.
set block_cells [expr {[info exists ::env(BLOCK_CELLS)] ? $::env(BLOCK_CELLS) : ""}]

proc end_kind {pin} {
  if {[get_property $pin is_port]} {
    return port
  }
  set master [get_property [$pin instance] ref_name]
  foreach pattern $::block_cells {
    if {[string match $pattern $master]} {
      return block
    }
  }
  return register
}

# ENDPOINT GROUPS
# Each group is a label and a list of tests, of which any one may match. A chain takes the
# first group that matches the worst hold path through its first buffer, else "others". The
# scan group is tried first, so that a scan link counts as such whatever its ends. Tests:
#   start_port, end_port  port name patterns
#   start_pin, end_pin    pin or port name patterns
#   end_cell              master patterns of the endpoint's instance
#   end_register          a regular expression on the endpoint's instance name
#   end_clock             capture clock names
# A test that matches nothing in the design fails the run, to catch a renamed instance.
set group_tests {}
foreach {label tests} $::env(HOLD_GROUPS) {
  if {[llength $tests] % 2} {
    error "group $label: tests must come in pairs"
  }
  foreach {test patterns} $tests {
    switch $test {
      start_port - end_port {
        set found [get_ports -quiet $patterns]
      }
      start_pin - end_pin {
        set found [concat [get_ports -quiet $patterns] [get_pins -quiet $patterns]]
      }
      end_cell {
        set found [concat {*}[lmap pattern $patterns { get_cells -quiet -filter "ref_name =~ $pattern" * }]]
      }
      end_register {
        set found [lmap name [dict keys $clock_pins] { expr {[regexp $patterns $name] ? $name : [continue]} }]
      }
      end_clock {
        set found [get_clocks -quiet $patterns]
      }
      default {
        error "group $label: unknown test $test"
      }
    }
    if {![llength $found]} {
      error "group $label: $test $patterns matches nothing"
    }
  }
  dict set group_tests $label $tests
}
set group_labels [concat [dict keys $group_tests] [list others unconstrained]]
set scan_group $::env(SCAN_GROUP)
if {![dict exists $group_tests $scan_group]} {
  error "no group $scan_group"
}
set match_order [concat [list $scan_group] [lsearch -all -inline -exact -not [dict keys $group_tests] $scan_group]]

proc match_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc path_group {path} {
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set start_name [get_full_name $start]
  set end_name [get_full_name $end]
  set end_register [expr {[end_kind $end] eq "port" ? "" : [get_full_name [$end instance]]}]
  set end_clock [get_name [get_property $path endpoint_clock]]
  foreach label $::match_order {
    foreach {test patterns} [dict get $::group_tests $label] {
      switch $test {
        start_port { set hit [expr {[get_property $start is_port] && [match_any $start_name $patterns]}] }
        end_port { set hit [expr {[get_property $end is_port] && [match_any $end_name $patterns]}] }
        start_pin { set hit [match_any $start_name $patterns] }
        end_pin { set hit [match_any $end_name $patterns] }
        end_cell {
          set hit [expr {$end_register ne "" && [match_any [get_property [$end instance] ref_name] $patterns]}]
        }
        end_register { set hit [expr {$end_register ne "" && [regexp $patterns $end_register]}] }
        end_clock { set hit [expr {$end_clock in $patterns}] }
      }
      if {$hit} {
        return $label
      }
    }
  }
  return "others"
}

# PATH SPLIT
# The data path is split into the hold buffers' share (each buffer with the wire into it) and
# the rest. Launch and capture are the registers' clock arrivals, or the mean arrival of the
# clock at a port or block pin, from which the port budgets count. The requirement after launch
# holds the skew, the hold time, the uncertainty and the derates net of common path pessimism.
proc split_path {path} {
  upvar #0 hold hold clock_pins clock_pins mean mean
  set points [get_property $path points]
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set end_clock [get_name [get_property $path endpoint_clock]]
  set start_clock [get_property $path startpoint_clock]
  set start_clock [expr {$start_clock eq "" ? $end_clock : [get_name $start_clock]}]
  set buffers 0.0
  set previous ""
  foreach point $points {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$previous ne "" && [get_property $pin direction] eq "output"
        && [dict exists $hold [get_full_name [$pin instance]]]} {
      set buffers [expr {$buffers + $arrival - $previous}]
    }
    set previous $arrival
  }
  set first [get_property [lindex $points 0] arrival]
  set last [get_property [lindex $points end] arrival]
  set required [get_property [lindex $points end] required]
  if {[end_kind $start] ne "register"} {
    set launch_early $first
    set launch_mid [dict get $mean $start_clock]
    set launch_spread 0.0
    set launch_pin ""
  } else {
    set launch_pin [dict get $clock_pins [get_full_name [$start instance]]]
    lassign [clock_arrival $launch_pin $start_clock] launch_early launch_mid
    set launch_spread [expr {$launch_mid - $launch_early}]
  }
  if {[end_kind $end] ne "register"} {
    set capture_mid [dict get $mean $end_clock]
    set capture_spread 0.0
    set capture_pin ""
  } else {
    set capture_pin [get_property $path endpoint_clock_pin]
    lassign [clock_arrival $capture_pin $end_clock] capture_early capture_mid
    set capture_spread [expr {$capture_mid - $capture_early}]
  }
  set same_leaf ""
  set same_gate ""
  if {$launch_pin ne "" && $capture_pin ne ""} {
    lassign [clock_source $launch_pin] launch_leaf launch_gate
    lassign [clock_source $capture_pin] capture_leaf capture_gate
    set same_leaf [expr {$launch_leaf eq $capture_leaf}]
    set same_gate [expr {$launch_gate eq $capture_gate}]
  }
  dict create slack [get_property $path slack] buffers $buffers \
    data [expr {$last - $launch_early - $buffers}] required [expr {$required - $launch_early}] \
    skew [expr {$capture_mid - $launch_mid}] spread [expr {$launch_spread + $capture_spread}] \
    same_leaf $same_leaf same_gate $same_gate endpoint [get_full_name $end] clock $end_clock
}

set groups {}
foreach head $heads {
  lassign [chain_below $head] members loads
  set path [lindex [find_timing_paths -through [get_pins $head/[[[single_iterm [dict get $hold $head] in] getMTerm] getName]] \
    -path_delay min] 0]
  if {$path eq ""} {
    dict lappend groups unconstrained [dict create buffers [llength $members] loads $loads]
    continue
  }
  set split [split_path $path]
  dict set split head $head
  dict set split count [llength $members]
  dict set split loads $loads
  dict lappend groups [path_group $path] $split
}

# BUFFER DELAYS
# Each hold buffer's own delay, input pin to output pin, early, over both edges.
set delays {}
dict for {name inst} $hold {
  set input [get_pins $name/[[[single_iterm $inst in] getMTerm] getName]]
  set output [get_pins $name/[[[single_iterm $inst out] getMTerm] getName]]
  set edges {}
  foreach edge {rise fall} {
    set in [get_property $input arrival_min_$edge]
    set out [get_property $output arrival_min_$edge]
    if {[string is double -strict $in] && [string is double -strict $out] && abs($in) < 1e6 && abs($out) < 1e6} {
      lappend edges [expr {$out - $in}]
    }
  }
  if {[llength $edges]} {
    dict lappend delays [[$inst getMaster] getName] [expr {[tcl::mathop::+ {*}$edges] / [llength $edges]}]
  }
}

# REPORT
set report [open $::env(REPORT) w]
proc say {text} {
  puts $::report $text
  puts $text
}

proc mean_of {values} {
  expr {[llength $values] ? [tcl::mathop::+ 0.0 {*}$values] / [llength $values] : 0.0}
}

proc share {values} {
  set known [lmap value $values { expr {$value eq "" ? [continue] : $value} }]
  if {![llength $known]} {
    return "-"
  }
  format "%.0f%%" [expr {100.0 * [tcl::mathop::+ {*}$known] / [llength $known]}]
}

say [format "%s, corner %s, %s: %d hold buffers in %d chains, mean register arrival %s ps" \
  [$block getName] $::env(CORNER) [join $clocks " and "] [dict size $hold] [llength $heads] \
  [join [lmap clock $clocks { format %.1f [dict get $mean $clock] }] " and "]]
say ""
say "per chain, in ps: the hold buffers' delay on the worst hold path through the chain, that path's"
say "slack, its slack without the buffers, its data delay without them, what hold asks after launch,"
say "and of that the skew from launch to capture and the derate spread of both clock arrivals"
say "(the rest is uncertainty and hold time, less common path pessimism), then the share of chains"
say "whose launch and capture registers share a leaf net or a clock gate"
if {[llength $block_cells]} {
  say "(a pin of [join $block_cells {, }] counts like a port, from the mean arrival of its clock)"
}
set width [tcl::mathfunc::max 17 {*}[lmap label $group_labels { string length $label }]]
say [format "%-${width}s %6s %7s %6s %7s %6s %7s %7s %7s %7s %7s %7s %6s %6s" \
  group chains buffers loads "buf ps" max slack without data asked skew spread "leaf" "gate"]
set total 0
foreach group $group_labels {
  if {![dict exists $groups $group]} {
    say [format "%-${width}s %6d" $group 0]
    continue
  }
  set chains [dict get $groups $group]
  set count [tcl::mathop::+ {*}[lmap chain $chains { dict get $chain buffers }]]
  if {$group eq "unconstrained"} {
    say [format "%-${width}s %6d %7d" $group [llength $chains] $count]
    incr total $count
    continue
  }
  set count [tcl::mathop::+ {*}[lmap chain $chains { dict get $chain count }]]
  incr total $count
  set buffer_delays [lmap chain $chains { dict get $chain buffers }]
  set slacks [lmap chain $chains { dict get $chain slack }]
  say [format "%-${width}s %6d %7d %6d %7.1f %6.1f %7.1f %7.1f %7.1f %7.1f %7.1f %7.1f %6s %6s" $group [llength $chains] $count \
    [tcl::mathop::+ {*}[lmap chain $chains { dict get $chain loads }]] \
    [mean_of $buffer_delays] [tcl::mathfunc::max {*}$buffer_delays] [tcl::mathfunc::min {*}$slacks] \
    [mean_of [lmap chain $chains { expr {[dict get $chain slack] - [dict get $chain buffers]} }]] \
    [mean_of [lmap chain $chains { dict get $chain data }]] [mean_of [lmap chain $chains { dict get $chain required }]] \
    [mean_of [lmap chain $chains { dict get $chain skew }]] [mean_of [lmap chain $chains { dict get $chain spread }]] \
    [share [lmap chain $chains { dict get $chain same_leaf }]] [share [lmap chain $chains { dict get $chain same_gate }]]]
}
if {$total != [dict size $hold]} {
  error "$total buffers in chains against [dict size $hold] hold buffers"
}

# BUFFERS BY CLOCK
if {[llength $clocks] > 1} {
  say ""
  say "buffers of each group by capture clock"
  say [format "%-${width}s[join [lmap clock $clocks { format " %12s" $clock }] ""]" group]
  foreach group [lrange $group_labels 0 end-1] {
    if {![dict exists $groups $group]} continue
    set counts {}
    foreach chain [dict get $groups $group] {
      dict incr counts [dict get $chain clock] [dict get $chain count]
    }
    say [format "%-${width}s[join [lmap clock $clocks { format " %12d" [expr {[dict exists $counts $clock] ? [dict get $counts $clock] : 0}] }] ""]" $group]
  }
}

# ENDPOINTS BY NAME
# Endpoint registers with their indices taken out, the most buffered first.
say ""
say "endpoints of each group by name, most buffers first"
foreach group [lrange $group_labels 0 end-1] {
  if {![dict exists $groups $group]} continue
  set names {}
  foreach chain [dict get $groups $group] {
    regsub -all {\[[0-9]+\]} [dict get $chain endpoint] {[]} name
    regsub {\$_[A-Z_]+_/} $name {/} name
    dict incr names $name [dict get $chain count]
  }
  set ranked [lsort -integer -decreasing -stride 2 -index 1 $names]
  say "  $group"
  foreach {name count} [lrange $ranked 0 9] {
    say [format "    %5d  %s" $count $name]
  }
}

# SKEW OF THE SCAN LINKS
if {[dict exists $groups $scan_group]} {
  say ""
  say "$scan_group chains by skew from launch to capture (ps)"
  set bins {}
  foreach chain [dict get $groups $scan_group] {
    set skew [dict get $chain skew]
    set bin [expr {$skew < 0 ? "below 0" : $skew < 10 ? "0 to 10" : $skew < 20 ? "10 to 20" : $skew < 30 ? "20 to 30" : "30 and more"}]
    dict lappend bins $bin [dict get $chain count]
  }
  foreach bin {"below 0" "0 to 10" "10 to 20" "20 to 30" "30 and more"} {
    set counts [expr {[dict exists $bins $bin] ? [dict get $bins $bin] : {}}]
    say [format "  %-12s %5d chains %6d buffers" $bin [llength $counts] [tcl::mathop::+ 0 {*}$counts]]
  }
}

# CHAINS
# One line a chain, so that corners can be set side by side.
set chains_file [open $::env(CHAINS) w]
puts $chains_file "head,group,buffers,slack_ps,buffer_ps"
dict for {group chains} $groups {
  if {$group eq "unconstrained"} continue
  foreach chain $chains {
    puts $chains_file [format "%s,%s,%d,%.2f,%.2f" [dict get $chain head] $group [dict get $chain count] \
      [dict get $chain slack] [dict get $chain buffers]]
  }
}
close $chains_file

say ""
say [format "%-24s %7s %9s" cell buffers "delay ps"]
dict for {master values} $delays {
  say [format "%-24s %7d %9.1f" $master [llength $values] [mean_of $values]]
}
close $report
