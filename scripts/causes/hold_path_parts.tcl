# INPUTS
proc require_env {names} {
  foreach name $names {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
      error "$name is not set"
    }
  }
}

proc require_files {paths} {
  foreach path $paths {
    if {![file readable $path]} {
      error "missing $path"
    }
  }
}

# HOLD CHAINS
# The repair names its buffers by a prefix. A chain starts at a hold buffer whose driver is no
# hold buffer, and takes in every hold buffer below it.
proc hold_buffers {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$inst getName]]} {
      dict set found [$inst getName] $inst
    }
  }
  return $found
}

proc signal_iterm {inst direction} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} continue
    if {($direction eq "in" && [$iterm isInputSignal]) || ($direction eq "out" && [$iterm isOutputSignal])} {
      return $iterm
    }
  }
  error "[$inst getName] has no $direction pin"
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc hold_chains {hold} {
  set chains {}
  dict for {name inst} $hold {
    set driver [net_driver [[signal_iterm $inst in] getNet]]
    if {$driver ne "" && [dict exists $hold [$driver getName]]} continue
    set members [list $name]
    set queue [list $inst]
    while {[llength $queue]} {
      set net [[signal_iterm [lindex $queue 0] out] getNet]
      set queue [lrange $queue 1 end]
      foreach iterm [$net getITerms] {
        set load [$iterm getInst]
        if {[$iterm isInputSignal] && [dict exists $hold [$load getName]]} {
          lappend members [$load getName]
          lappend queue $load
        }
      }
    }
    dict set chains $name $members
  }
  return $chains
}

proc input_pin {inst} {
  get_pins [$inst getName]/[[[signal_iterm $inst in] getMTerm] getName]
}

# PATH PARTS
# The hold buffers' own delay on a path, input pin to output pin, as the hold buffer report
# counts it.
proc hold_delay {path hold} {
  set total 0.0
  set previous ""
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$previous ne "" && [get_property $pin direction] eq "output"
        && [dict exists $hold [get_full_name [$pin instance]]]} {
      set total [expr {$total + $arrival - $previous}]
    }
    set previous $arrival
  }
  return $total
}

# The terms of one hold check, read from the timing report of its worst path. Launch and
# capture are the clock network delays of the two ends, or of the reference register where an
# end is a port.
proc path_parts {args} {
  with_output_to_variable text {report_checks -path_delay min -format full -digits 3 {*}$args}
  set parts [dict create launch "" capture "" input_delay 0.0 output_delay 0.0 uncertainty 0.0 \
    crpr 0.0 hold_time 0.0 arrival "" required "" slack ""]
  set number {(-?[0-9]+\.[0-9]+)}
  foreach line [split $text "\n"] {
    if {[regexp "^\\s*$number\\s+$number\\s+clock network delay" $line -> incr]} {
      dict set parts [expr {[dict get $parts launch] eq "" ? "launch" : "capture"}] $incr
    } elseif {[regexp "^\\s*$number\\s+$number\\s+\[v^\]?\\s*input external delay" $line -> incr]} {
      dict set parts input_delay $incr
    } elseif {[regexp "^\\s*$number\\s+$number\\s+output external delay" $line -> incr]} {
      dict set parts output_delay $incr
    } elseif {[regexp "^\\s*$number\\s+$number\\s+clock uncertainty" $line -> incr]} {
      dict set parts uncertainty $incr
    } elseif {[regexp "^\\s*$number\\s+$number\\s+clock reconvergence pessimism" $line -> incr]} {
      dict set parts crpr $incr
    } elseif {[regexp "^\\s*$number\\s+$number\\s+library hold time" $line -> incr]} {
      dict set parts hold_time $incr
    } elseif {[regexp "^\\s*$number\\s+data arrival time" $line -> time] && [dict get $parts arrival] eq ""} {
      dict set parts arrival $time
    } elseif {[regexp "^\\s*$number\\s+data required time" $line -> time] && [dict get $parts required] eq ""} {
      dict set parts required $time
    } elseif {[regexp "^\\s*$number\\s+slack" $line -> time]} {
      dict set parts slack $time
    }
  }
  foreach key {launch capture arrival required slack} {
    if {[dict get $parts $key] eq ""} {
      error "no $key in the report of $args"
    }
  }
  return $parts
}

# One CSV row of the parts. The check is what hold asks beyond the capture clock, less what
# the input delay gives, so that slack = launch + data + buffers - capture - check.
proc parts_row {parts buffers} {
  set data [expr {[dict get $parts arrival] - [dict get $parts launch] - [dict get $parts input_delay] - $buffers}]
  set check [expr {[dict get $parts uncertainty] + [dict get $parts crpr] + [dict get $parts hold_time]
    + [dict get $parts output_delay] - [dict get $parts input_delay]}]
  lmap value [list [dict get $parts slack] $buffers [dict get $parts launch] $data [dict get $parts capture] $check \
    [dict get $parts crpr] [dict get $parts hold_time]] { format %.3f $value }
}
set parts_columns {slack buffer_ps launch data capture check crpr hold_time}
