source [file join [file dirname [info script]] hold_path_parts.tcl]

# LOAD
# Both levels' final netlists linked into one design at one corner, each slice copy with the
# slice SPEF under its own path, and the top's constraints read as flat timing reads them.
require_env {LIBS TOP_NETLIST SLICE_NETLIST TOP_SPEF SLICE_SPEF SDC CORNER REPORT}
require_files [concat $::env(LIBS) $::env(TOP_NETLIST) $::env(SLICE_NETLIST) $::env(TOP_SPEF) $::env(SLICE_SPEF) \
  $::env(SDC)]
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_verilog $::env(SLICE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design kamsack_lpm
set slices [lsort -dictionary [lmap cell [get_cells -filter "ref_name == lpm_slice" *] { get_full_name $cell }]]
if {![llength $slices]} {
  error "no lpm_slice in kamsack_lpm"
}
read_spef $::env(TOP_SPEF)
foreach slice $slices {
  read_spef -path $slice $::env(SLICE_SPEF)
}
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
read_sdc $::env(SDC)
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x64]
read_spef $::env(TOP_SPEF)
set derates [expr {[info exists ::env(DERATES)] ? $::env(DERATES) : "on"}]
if {$derates eq "off"} {
  unset_timing_derate
}

proc window {pin} {
  with_output_to_variable text {report_arrival -digits 3 $pin}
  if {![regexp {\(lookup_clk \^\) r (-?\d[\d.]*):(-?\d[\d.]*)} $text -> early late]} {
    return ""
  }
  list $early $late
}

proc mean {values} {
  if {![llength $values]} {
    error "mean of nothing"
  }
  expr {[tcl::mathop::+ 0.0 {*}$values] / [llength $values]}
}

# REGISTERS BY OWNER
# Clock gates and SRAMs are no registers here, as in the clock depth report.
set times {}
foreach pin [all_registers -rise_clock lookup_clk -edge_triggered -clock_pins] {
  set cell [$pin instance]
  set master [get_property $cell ref_name]
  if {[string match ICG* $master] || [string match fakeram* $master]} continue
  set found [window $pin]
  if {$found eq ""} continue
  lassign $found early late
  set name [get_full_name $cell]
  set owner [lindex [split $name /] 0]
  if {$owner ni $slices} {
    set owner top
  }
  dict set times $owner $name [expr {($early + $late) / 2}]
}

proc port_registers {direction pattern} {
  set found {}
  foreach port [get_ports $pattern] {
    if {$direction eq "in"} {
      set pins [get_fanout -from $port -endpoints_only]
    } else {
      set pins [get_fanin -to $port -startpoints_only]
    }
    foreach pin $pins {
      if {[get_property $pin is_port]} continue
      set name [get_full_name [$pin instance]]
      if {[dict exists $::times top $name]} {
        dict set found $name [dict get $::times top $name]
      }
    }
  }
  if {![dict size $found]} {
    error "no register at $pattern"
  }
  return $found
}
set key [port_registers in {key0_* key1_*}]
set result [port_registers out {res0_* res1_*}]
set port [mean [dict values [dict merge $key $result]]]

# REFERENCE REGISTER
# The key inputs count from the register that the constraints pick nearest the mean arrival
# over every register of the design, slices included.
set reference [lindex [at_mean_arrival lookup_clk] end]
lassign [window $reference] reference_early reference_late

set report [open $::env(REPORT) w]
proc say {text} {
  puts $::report $text
  puts $text
}
say [format "flat, corner %s, derates %s" $::env(CORNER) $derates]
say [format "%-24s %6s %8s" group count mean]
foreach {label group} [list "top registers" [dict get $times top] "key port registers" $key \
                         "result port registers" $result "port registers" [dict merge $key $result]] {
  say [format "%-24s %6d %8.1f" $label [dict size $group] [mean [dict values $group]]]
}
say [format "design mean %.1f ps, reference %s early %.1f late %.1f" [mean_clock_arrival lookup_clk] \
  [get_full_name $reference] $reference_early $reference_late]
say ""
say [format "%-10s %8s %8s %10s" copy registers mean "port less"]
set worst 0.0
foreach slice $slices {
  set copy [mean [dict values [dict get $times $slice]]]
  set gap [expr {$port - $copy}]
  if {abs($gap) > abs($worst)} {
    set worst $gap
  }
  say [format "%-10s %8d %8.1f %+10.1f" $slice [dict size [dict get $times $slice]] $copy $gap]
}
say ""
say [format "summary flat %s %s top %.1f key %.1f result %.1f port %.1f reference_early %.1f worst %+.1f" \
  $::env(CORNER) $derates [mean [dict values [dict get $times top]]] [mean [dict values $key]] \
  [mean [dict values $result]] $port $reference_early $worst]
close $report
