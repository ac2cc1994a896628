# LOAD
# The slice's own constraints, read in one mode on its final netlist. The port delays are read
# back from the timer's own copy of them, so that every loop and variable of the file is resolved.
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $::env(SLICE)
set mode $::env(MODE)
set ::env(SIGNOFF_MODE) $mode
read_sdc $::env(SDC)
set resolved $::env(BUDGETS).sdc
write_sdc $resolved

# CONSTRAINTS AS READ
set periods {}
set clock_ports {}
set uncertainty {}
set delays {}
set constants {}
set source [open $resolved]
foreach line [split [read $source] \n] {
  if {[regexp {^create_clock -name (\S+) -period (\S+)(.*)$} $line -> clock period sources]} {
    dict set periods $clock $period
    foreach port [regexp -all -inline {get_ports \{[^\}]+\}} $sources] {
      dict set clock_ports [string range $port 11 end-1] $clock
    }
  } elseif {[regexp {^set_clock_uncertainty -(setup|hold) (\S+) (\S+)$} $line -> side value clock]} {
    dict set uncertainty $clock $side $value
  } elseif {[regexp {^set_case_analysis (\S+) \[get_ports \{(.+)\}\]$} $line -> value port]} {
    dict set constants $port $value
  } elseif {[string match "set_input_delay *" $line] || [string match "set_output_delay *" $line]} {
    if {![regexp {^set_(input|output)_delay (-?[\d.]+) -clock \[get_clocks \{(\S+)\}\](.*) \[get_ports \{(.+)\}\]$} $line -> direction value clock options port]} {
      error "unread port delay: $line"
    }
    set sides [lmap side {min max} { if {[string match "*-$side*" $options]} { set side } else continue }]
    if {![llength $sides]} {
      set sides {min max}
    }
    foreach side $sides {
      dict lappend delays $port $side $value
      dict lappend delays $port clock $clock
    }
  }
}
close $source

# PORT GROUPS
# The hop groups take every port of their prefix. Any other port is a group of its own.
set patterns {in_* out_* scan_in* scan_out*}
set groups {}
foreach port [lsort -dictionary [lmap port [get_ports *] { get_full_name $port }]] {
  set group $port
  foreach pattern $patterns {
    if {[string match $pattern $port]} {
      set group $pattern
      break
    }
  }
  dict lappend groups $group $port
}

# BUDGETS
# An input's latest arrival is the smallest of its -max delays and its earliest the largest
# of its -min delays, and an output's times to the pin are taken alike, so that a group that
# has rise and fall apart gets the tighter of the two.
proc budget {port direction} {
  upvar #0 delays delays periods periods uncertainty uncertainty
  foreach side {min max clock} {
    if {![dict exists $delays $port $side]} {
      error "$port has no $side delay"
    }
  }
  set clocks [lsort -unique [dict get $delays $port clock]]
  if {[llength $clocks] != 1} {
    error "$port is timed against $clocks, where one clock was expected"
  }
  set period [dict get $periods $clocks]
  set setup [dict get $uncertainty $clocks setup]
  set hold [dict get $uncertainty $clocks hold]
  set late [dict get $delays $port max]
  set early [dict get $delays $port min]
  if {$direction eq "input"} {
    return [list [tcl::mathfunc::min {*}$late] [tcl::mathfunc::max {*}$early] $clocks]
  }
  return [list [expr {$period - $setup - [tcl::mathfunc::max {*}$late]}] \
    [expr {$hold - [tcl::mathfunc::min {*}$early]}] $clocks]
}

set rows {}
set times {}
dict for {group ports} $groups {
  set first [lindex $ports 0]
  set direction [get_property [get_ports $first] direction]
  if {[dict exists $clock_ports $first]} {
    if {[llength $ports] != 1} {
      error "clock group $group holds [llength $ports] ports"
    }
    set clock [dict get $clock_ports $first]
    lappend rows [list $group clock 1 - - [format "%s, period %.1f, uncertainty %.1f setup and %.1f hold" $clock \
      [dict get $periods $clock] [dict get $uncertainty $clock setup] [dict get $uncertainty $clock hold]]]
    continue
  }
  if {[dict exists $constants $first] && ![dict exists $delays $first]} {
    foreach port $ports {
      if {![dict exists $constants $port] || [dict get $constants $port] ne [dict get $constants $first]} {
        error "$port is not held like $first"
      }
    }
    lappend rows [list $group constant [llength $ports] - - "held at [dict get $constants $first]"]
    continue
  }
  set expected [budget $first $direction]
  foreach port $ports {
    if {[get_property [get_ports $port] direction] ne $direction} {
      error "$port is not an $direction like $first"
    }
    set found [budget $port $direction]
    if {$found ne $expected} {
      error "$port has the budget [join $found {, }] and $first has [join $expected {, }], where the group needs one"
    }
  }
  lassign $expected latest earliest clock
  lappend rows [list $group $direction [llength $ports] [format %.1f $latest] [format %.1f $earliest] "against $clock"]
  dict set times $group [list $latest $earliest]
}

# TOP SHARE
# What one copy's output and the next copy's input budgets leave to the top between them: the
# time for the wire and the skew between the copies' mean arrivals, and for hold the least
# delay that the wire must add beyond that skew. A negative share means that the slice budgets
# alone do not close the hop in this mode.
foreach {output input} {out_* in_* scan_out* scan_in*} {
  if {![dict exists $times $output] || ![dict exists $times $input]} continue
  lassign [dict get $times $output] output_latest output_earliest
  lassign [dict get $times $input] input_latest input_earliest
  lappend rows [list "$output>$input" top [llength [dict get $groups $input]] \
    [format %.1f [expr {$input_latest - $output_latest}]] [format %.1f [expr {$input_earliest - $output_earliest}]] \
    "left to the top for wire and skew"]
}

# REPORT
set report [open $::env(BUDGETS) w]
puts $report "# $::env(SLICE) port budgets in $mode mode, read from $::env(SDC) by scripts/slice_budgets.tcl."
puts $report "# Times in ps from the mean clock arrival at the slice's registers. An input's latest and earliest"
puts $report "# are the arrivals at the pin that the slice accepts, and an output's are the times it takes to the pin."
puts $report "# The top's share is what one copy's output and the next copy's input budgets leave between them."
puts $report [format "%-6s %-18s %-8s %5s %8s %8s  %s" mode ports kind count latest earliest note]
foreach row $rows {
  lassign $row group kind count latest earliest note
  puts $report [format "%-6s %-18s %-8s %5d %8s %8s  %s" $mode $group $kind $count $latest $earliest $note]
}
close $report
puts "slice budgets of $mode mode written for [dict size $groups] port groups"
