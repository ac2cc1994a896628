# LOAD
# A routed level from its DEF or database and SPEF, or both levels flat from their netlists, at
# one corner, as sign-off times it.
foreach lib $::env(LIBS) {
  read_liberty $lib
}
if {[info exists ::env(DEF)]} {
  foreach lef $::env(LEFS) {
    read_lef $lef
  }
  read_def $::env(DEF)
  read_spef $::env(SPEF)
} elseif {[info exists ::env(DATABASE)]} {
  read_db $::env(DATABASE)
  read_spef $::env(SPEF)
} else {
  read_verilog $::env(SLICE_NETLIST)
  read_verilog $::env(TOP_NETLIST)
  link_design $::env(TOP)
  read_spef $::env(TOP_SPEF)
  foreach slice [get_cells -filter "ref_name == $::env(SLICE)" *] {
    read_spef -path [get_full_name $slice] $::env(SLICE_SPEF)
  }
}
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $::env(MODE)
read_sdc $::env(SDC)
if {![info exists ::env(DATABASE)] && ![info exists ::env(DEF)]} {
  set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x64]
  set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x64]
  read_spef $::env(TOP_SPEF)
}
set margin [expr {[info exists ::env(MARGIN_PS)] ? $::env(MARGIN_PS) : 0}]

# CLASSES
# By the names of a path's two ends. The first pattern that matches wins.
set classes {
  key_port         {key[01]_* *}
  result_port      {* res[01]_*}
  clock_gate       {* *u_*gate*/ENA}
  hop_input        {in_* *}
  hop_input        {scan_in* *}
  hop_output       {* out_*}
  hop_output       {* scan_out*}
  hop              {u_slice*/*launch* u_slice*}
  sram_read        {*u_sram* *}
  sram_input       {* *u_sram*}
  level_update     {*update_* *}
  level_read       {*read_* *}
  level_issue      {*issue_* *}
  top_register     {* *}
}

proc class_of {start end} {
  foreach {class patterns} $::classes {
    lassign $patterns from to
    if {[string match $from $start] && [string match $to $end]} {
      return $class
    }
  }
  return other
}

# The flat run tells slices from the top by the instance path.
proc level_of {name} {
  if {[info exists ::env(LEVEL)]} {
    return $::env(LEVEL)
  }
  if {[regexp {^(u_slice\d)/} $name -> slice]} {
    return $slice
  }
  return top
}

# PATH PARTS
# Clock to the launching register (an input's external delay), cells and wires of the data
# path, and clock to the capturing register, in ps, read from the path's full report.
proc path_parts {path_end} {
  set start [get_property $path_end startpoint]
  set end [get_property $path_end endpoint]
  with_output_to_variable text {
    report_checks -path_delay max -from $start -to $end -format full_clock_expanded -fields {input_pins} -digits 2
  }
  set launch ""
  set cells 0.0
  set wires 0.0
  set previous ""
  set start_name [get_full_name $start]
  foreach line [split $text \n] {
    if {[string match "*data arrival time*" $line]} {
      break
    }
    if {![regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+[\^v]\s+(\S+)\s+\((\S+)\)} $line -> step time pin cell]} {
      continue
    }
    set pin [string map {\\ ""} $pin]
    if {$launch eq ""} {
      if {$pin eq $start_name} {
        set launch [expr {$cell in {in out} ? $time : $time - $step}]
        if {$cell ni {in out}} {
          set cells [expr {$cells + $step}]
        }
      }
      continue
    }
    if {$cell eq "in" || $cell eq "out"} {
      set wires [expr {$wires + $step}]
    } elseif {[get_property [get_pins $pin] direction] eq "output"} {
      set cells [expr {$cells + $step}]
    } else {
      set wires [expr {$wires + $step}]
    }
  }
  if {$launch eq ""} {
    error "no launch point $start_name in the report of its path"
  }
  return [list $launch $cells $wires [expr {[$path_end target_clk_delay] * 1e12}]]
}

set paths [find_timing_paths -path_delay max -slack_max $margin \
  -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack]
set report [open $::env(REPORT) w]
puts $report "corner $::env(CORNER), mode $::env(MODE), grade [expr {[info exists ::env(LOOKUP_GRADE)] ? $::env(LOOKUP_GRADE) : {flow}}], endpoints below $margin ps: [llength $paths]"
set counts {}
set worst {}
foreach path_end $paths {
  set start [get_full_name [get_property $path_end startpoint]]
  set end [get_full_name [get_property $path_end endpoint]]
  set start_level [level_of $start]
  set end_level [level_of $end]
  regsub {^u_slice\d/} $start {} start_local
  regsub {^u_slice\d/} $end {} end_local
  if {$start_level ne $end_level && $start_level ne "top" && $end_level ne "top"} {
    set class hop
  } elseif {$start_level ne $end_level} {
    set class [expr {$start_level eq "top" ? "top_to_slice" : "slice_to_top"}]
  } else {
    set class [class_of $start_local $end_local]
  }
  set key "[expr {$start_level eq "top" || $start_level eq "kamsack_lpm" ? "top" : "slice"}] $class"
  dict incr counts $key
  set slack [get_property $path_end slack]
  if {![dict exists $worst $key]} {
    dict set worst $key [list $slack $start $end {*}[path_parts $path_end]]
  }
}
puts $report [format "%-6s %-14s %9s %9s %9s %9s %9s %9s  %s" level class endpoints worst launch cells wires capture "worst path"]
foreach key [lsort [dict keys $counts]] {
  lassign [dict get $worst $key] slack start end launch cells wires capture
  puts $report [format "%-6s %-14s %9d %9.1f %9.1f %9.1f %9.1f %9.1f  %s -> %s" {*}$key [dict get $counts $key] \
    $slack $launch $cells $wires $capture $start $end]
}
close $report
puts "wrote $::env(REPORT)"
