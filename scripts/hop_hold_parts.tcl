# LOAD
# The same flat design as the flat timing, one corner and mode a session.
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_verilog $::env(SLICE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design $::env(TOP)

set slices [lsort -dictionary [lmap cell [get_cells -filter "ref_name == $::env(SLICE)" *] { get_full_name $cell }]]
if {![llength $slices]} {
  error "no instance of $::env(SLICE) in $::env(TOP)"
}
read_spef $::env(TOP_SPEF)
foreach slice $slices {
  read_spef -path $slice $::env(SLICE_SPEF)
}

set ::clock_tree_built 1
set mode $::env(MODE)
set ::env(SIGNOFF_MODE) $mode
read_sdc $::env(SDC)
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x64]
# Port loads set after a SPEF are timed wrongly until it is read again.
read_spef $::env(TOP_SPEF)

# SLICE BUDGETS
set budgets {}
set source [open $::env(BUDGETS)]
foreach line [split [read $source] \n] {
  if {[string match "#*" $line] || [lindex $line 0] ne $mode} continue
  lassign $line - group kind - latest earliest
  if {$kind ni {input output clock constant}} continue
  dict set budgets $group [list $kind $latest $earliest]
}
close $source
if {![llength [dict filter $budgets script {group budget} { expr {[lindex $budget 0] in {input output}} }]]} {
  error "$::env(BUDGETS) gives no port budget in $mode mode"
}

proc port_budget {port} {
  dict for {group budget} $::budgets {
    if {[string match $group $port]} {
      return $budget
    }
  }
  error "slice port $port is in no group of $::env(BUDGETS)"
}

proc part_of {name} {
  set first [lindex [split $name /] 0]
  return [expr {$first in $::slices ? $first : "top"}]
}

proc owner {object} {
  part_of [get_full_name $object]
}

# REGISTER CLOCKS
# Early and late arrival at every register of the clock, and the mean of each copy and of the
# top midway between the two, as the flat timing takes it. SRAMs and clock gates are left out.
set clock_window {}
set sums {}
foreach pin [all_registers -rise_clock $::env(CLOCK) -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell is_macro] || [string match ICG* [get_property $cell ref_name]]} continue
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]} continue
  dict set clock_window [get_full_name $cell] [list $early $late]
  dict lappend sums [owner $pin] [expr {($early + $late) / 2}]
}
set mean {}
foreach part [concat top $slices] {
  if {![dict exists $sums $part]} {
    error "no clocked register in $part"
  }
  set times [dict get $sums $part]
  dict set mean $part [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# Worst hold margin of a slice port against its budget, as the flat timing reads it
proc margin {pin} {
  set slice [owner $pin]
  lassign [port_budget [lindex [split [get_full_name $pin] /] end]] kind latest earliest
  set worst ""
  foreach edge {rise fall} {
    set arrival [get_property $pin arrival_min_$edge]
    set slack [get_property $pin slack_min_$edge]
    if {![string is double -strict $arrival] || ![string is double -strict $slack]} continue
    if {abs($arrival) > 1e6 || abs($slack) > 1e6} continue
    if {$kind eq "input"} {
      set inside [expr {[dict get $::mean $slice] + $earliest - ($arrival - $slack)}]
    } else {
      set inside [expr {$arrival - [dict get $::mean $slice] - $earliest}]
    }
    if {$worst eq "" || $inside < $worst} {
      set worst $inside
    }
  }
  return $worst
}

proc worst_slack {pin} {
  set worst ""
  foreach edge {rise fall} {
    set slack [get_property $pin slack_min_$edge]
    if {![string is double -strict $slack] || abs($slack) > 1e6} continue
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# The hold path through a hop pin that reaches it first: its startpoint, endpoint pin, the arrival
# at the hop pin and the cell pins from the start on. The paths are read from the timing report,
# because in a long session the points of some paths from find_timing_paths lost their pins. A
# report lists no hierarchical pin, and the hop pin takes the arrival of the last cell pin on the
# near side, which must be the pin's own earliest arrival.
proc earliest_path {pin near} {
  set name [get_full_name $pin]
  with_output_to_variable text {
    report_checks -through $pin -path_delay min -group_path_count 10000 -endpoint_path_count 10000 -digits 3
  }
  set paths {}
  set reading 0
  foreach line [split $text \n] {
    if {[regexp {^Startpoint: (\S+)} $line -> start]} {
      set points {}
      set reading 1
    } elseif {$reading && [string match "*data arrival time*" $line]} {
      lappend paths [list $start [lindex $points end-1] $points]
      set reading 0
    } elseif {$reading && [regexp {^\s*-?[\d.]+\s+(-?[\d.]+)\s+[\^v]\s+(\S+)\s+\(} $line -> time point]} {
      lappend points $point $time
    }
  }
  set best ""
  foreach path $paths {
    lassign $path start end points
    set here ""
    set previous ""
    foreach {point time} $points {
      if {$previous ne "" && [part_of $point] ne $near} {
        set here $previous
        break
      }
      set previous $time
    }
    if {$here eq ""} {
      error "a path through $name does not leave $near"
    }
    if {$best eq "" || $here < [lindex $best 0]} {
      set best [list $here $start $end $points]
    }
  }
  if {$best eq ""} {
    error "no hold path through $name"
  }
  set pin_earliest [tcl::mathfunc::min [get_property $pin arrival_min_rise] [get_property $pin arrival_min_fall]]
  if {abs([lindex $best 0] - $pin_earliest) > 0.01} {
    error [format "earliest path through %s arrives at %.3f ps, the pin at %.3f ps" $name [lindex $best 0] $pin_earliest]
  }
  return $best
}

# HOP PARTS
# One row a hop pin: the launching instance's output pin for the slices, the input pin of the
# first slice for the top. The launch reading at the early arrival is split into the launching
# register's early clock against its own mean, which is its place in the tree less half its
# derate spread, and the data path from the clock pin to the hop pin.
set rows {}
set heading [format "%-9s %-22s %-9s %-5s %8s %8s %8s %8s %7s %5s %4s %8s %8s %8s  %s" \
  launch pin capture edge early offset half data clk_q cells hold margin "capture" flat register]
set hop_pins {}
foreach slice $slices {
  foreach pin [get_pins $slice/*] {
    set kind [lindex [port_budget [lindex [split [get_full_name $pin] /] end]] 0]
    if {$kind eq "output" && [margin $pin] ne ""} {
      lappend hop_pins [list $pin $slice]
    }
  }
}
foreach pin [get_pins [lindex $slices 0]/*] {
  set kind [lindex [port_budget [lindex [split [get_full_name $pin] /] end]] 0]
  if {$kind eq "input" && [margin $pin] ne ""} {
    lappend hop_pins [list $pin top]
  }
}

set top_port_registers 0
foreach entry $hop_pins {
  lassign $entry pin near
  set name [get_full_name $pin]
  lassign [earliest_path $pin $near] arrival start end points
  set launch [part_of $start]
  if {$launch ne $near} {
    error "$name is launched in $launch, not in $near"
  }
  set launch_mean [dict get $mean $launch]

  # A first slice input fed straight from a top port has no launching register to split.
  set register $start
  set parts [list - - - - -]
  set cells 0
  set hold 0
  if {[llength [get_ports -quiet $start]]} {
    set register "port $start"
  } else {
    if {![dict exists $clock_window $register]} {
      error "$name is launched by $register, which is no register of $::env(CLOCK)"
    }
    lassign [dict get $clock_window $register] early late
    if {abs([lindex $points 1] - $early) > 0.01} {
      error [format "the report clocks %s at %.3f ps, its early arrival is %.3f ps" $register [lindex $points 1] $early]
    }
    set data [expr {$arrival - $early}]
    set parts [list [expr {$early - $launch_mean}] [expr {($early + $late) / 2 - $launch_mean}] \
      [expr {($late - $early) / 2}] $data [expr {[lindex $points 3] - $early}]]

    # Cells after the register up to the hop pin, and how many of them the hold repair put in
    foreach {point time} [lrange $points 4 end] {
      if {[part_of $point] ne $near} break
      incr cells
      if {[string match hold* [lindex [split $point /] end-1]]} {
        incr hold
      }
    }
  }

  if {$launch eq "top"} {
    # The top's launch into the first slice is held to that slice's input budget alone.
    set far [owner $pin]
    set launch_margin "-"
    set capture_margin [margin $pin]
    if {![string match "port *" $register]} {
      foreach start_pin [get_fanin -to [get_pins $register/D] -startpoints_only] {
        if {[get_property $start_pin is_port]} {
          incr top_port_registers
          break
        }
      }
    }
  } else {
    set far [part_of $end]
    set launch_margin [margin $pin]
    set expected [expr {[lindex $parts 0] + [lindex $parts 3] - [lindex [port_budget [lindex [split $name /] end]] 2]}]
    if {abs($expected - $launch_margin) > 0.01} {
      error [format "the parts of %s add up to %.2f ps, its margin is %.2f ps" $name $expected $launch_margin]
    }
    set capture_margin "-"
    if {$far ne "top"} {
      set partner [string map {out_ in_ scan_out scan_in} [lindex [split $name /] end]]
      set capture_pin [get_pins -quiet $far/$partner]
      if {$capture_pin eq "" || ![llength [find_timing_paths -through $capture_pin -to [get_pins $end] -path_delay min]]} {
        error "$name does not reach $far/$partner"
      }
      set capture_margin [margin $capture_pin]
    }
  }
  set edge [expr {[get_property $pin arrival_min_rise] <= [get_property $pin arrival_min_fall] ? "rise" : "fall"}]
  set values [lmap value [concat $parts [list $cells $hold $launch_margin $capture_margin [worst_slack $pin]]] {
    if {$value ne "-" && ![string is integer -strict $value]} {
      set value [format %.3f $value]
    }
    set value
  }]
  lappend rows [format "%-9s %-22s %-9s %-5s %8s %8s %8s %8s %7s %5s %4s %8s %8s %8s  %s" \
    $launch [lindex [split $name /] end] $far $edge {*}$values [string map {" " :} $register]]
}

set output [open $::env(PARTS) w]
puts $output "# Hold parts of every hop pin at $::env(CORNER) in $mode mode, in ps. Early is the launching register's early clock arrival less its instance's mean, which is offset (its arrival midway between early and late, less the mean) less half (half of late less early, the derate spread). Data runs from that clock pin to the hop pin, clk_q to the register's output, through cells, hold of them from the hold repair. Margin is the launch margin against the output hold budget, early plus data less the budget, capture the capturing slice's margin against its input budget, and flat the worst flat hold slack through the pin."
puts $output $heading
foreach row $rows {
  puts $output $row
}
close $output

# SUMMARY
# Per launching instance: its pins, those short of a budget, the worst, and the mean parts of
# the short pins and of all pins.
proc average {values} {
  set values [lsearch -all -inline -not -exact $values -]
  if {![llength $values]} {
    return "-"
  }
  format %.1f [expr {[tcl::mathop::+ 0.0 {*}$values] / [llength $values]}]
}

proc read_parts {path} {
  set found {}
  set source [open $path]
  foreach line [split [read $source] \n] {
    if {$line eq "" || [string match "#*" $line] || [lindex $line 0] eq "launch"} continue
    set numbers [lmap value [lrange $line 4 13] { expr {$value eq "-" || [string is double -strict $value]} }]
    if {[llength $line] != 15 || 0 in $numbers} {
      error "$path: cannot read '$line'"
    }
    dict set found "[lindex $line 0] [lindex $line 1]" $line
  }
  close $source
  if {![dict size $found]} {
    error "$path holds no hop pin"
  }
  return $found
}

proc short {row} {
  lassign $row - - - - - - - - - - - launch capture
  expr {($launch ne "-" && $launch < 0) || ($capture ne "-" && $capture < 0)}
}

set after [read_parts $::env(PARTS)]
set report [open $::env(REPORT) w]
proc say {text} {
  puts $::report $text
  puts $text
}

say "corner $::env(CORNER), mode $mode, [llength $rows] hop pins"
say [format "mean register clock arrival: top %.1f ps, %s" [dict get $mean top] \
  [join [lmap slice $slices { format "%s %.1f ps" $slice [dict get $mean $slice] }] ", "]]
say "top registers launching into [lindex $slices 0] that also take a top input port: $top_port_registers"
say ""
say "by launching instance, the mean parts of its short pins and, after the slash, of all its pins (ps)"
set columns [format "%-9s %5s %5s %8s  %-22s %13s %13s %13s %13s %8s %8s" \
  launch pins short worst "worst pin" early offset half data "capture" flat]
say $columns
set launches [lsort -unique [lmap key [dict keys $after] { lindex $key 0 }]]
foreach launch $launches {
  set all [dict values [dict filter $after key "$launch *"]]
  set short_rows [lmap row $all { if {![short $row]} continue; set row }]
  set worst ""
  set worst_pin -
  foreach row $all {
    set value [expr {[lindex $row 11] eq "-" ? [lindex $row 12] : [lindex $row 11]}]
    if {$worst eq "" || $value < $worst} {
      set worst $value
      set worst_pin [lindex $row 1]
    }
  }
  set parts {}
  foreach index {4 5 6 7} {
    lappend parts "[average [lmap row $short_rows { lindex $row $index }]] / [average [lmap row $all { lindex $row $index }]]"
  }
  set captures [lmap row $all { if {[lindex $row 12] eq "-"} continue; lindex $row 12 }]
  set capture [expr {[llength $captures] ? [format %.1f [tcl::mathfunc::min {*}$captures]] : "-"}]
  set flat [tcl::mathfunc::min {*}[lmap row $all { lindex $row 13 }]]
  say [format "%-9s %5d %5d %8.1f  %-22s %13s %13s %13s %13s %8s %8.1f" $launch [llength $all] [llength $short_rows] \
    $worst $worst_pin {*}$parts $capture $flat]
}

# COMPARISON
# Against the same pins of an earlier build, in two groups: the pins short in this build, and
# those short only in the earlier one. Each part is the group's mean, earlier then this build.
proc pair {before after keys index} {
  set old [average [lmap key $keys { lindex [dict get $before $key] $index }]]
  set new [average [lmap key $keys { lindex [dict get $after $key] $index }]]
  return "$old $new"
}

if {[info exists ::env(BEFORE)] && $::env(BEFORE) ne ""} {
  set before [read_parts $::env(BEFORE)]
  say ""
  say "against $::env(BEFORE): the mean parts of each group of pins, earlier and this build (ps)"
  say [format "%-9s %-13s %5s %5s %13s %13s %13s %13s %13s %9s %13s" \
    launch group pins was margin early offset half data hold "capture"]
  foreach launch $launches {
    set now {}
    set earlier {}
    foreach key [dict keys $after] {
      if {[lindex $key 0] ne $launch} continue
      if {![dict exists $before $key]} {
        error "$::env(BEFORE) has no row for $key"
      }
      set old_short [short [dict get $before $key]]
      if {[short [dict get $after $key]]} {
        lappend now $key
      } elseif {$old_short} {
        lappend earlier $key
      }
    }
    foreach group {"short now" "short before"} keys [list $now $earlier] {
      set was_short [llength [lmap key $keys { if {![short [dict get $before $key]]} continue; set key }]]
      set values [lmap index {11 4 5 6 7 10 12} { pair $before $after $keys $index }]
      say [format "%-9s %-13s %5d %5d %13s %13s %13s %13s %13s %9s %13s" $launch $group [llength $keys] $was_short {*}$values]
    }
  }
}
close $report
