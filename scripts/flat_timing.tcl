# LOAD
# Both levels' final netlists are linked into one design, and each slice copy reads the slice
# SPEF under its own instance path.
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_verilog $::env(SLICE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design $::env(TOP)

set slices [lsort [lmap cell [get_cells -filter "ref_name == $::env(SLICE)" *] { get_full_name $cell }]]
if {![llength $slices]} {
  error "no instance of $::env(SLICE) in $::env(TOP)"
}
read_spef $::env(TOP_SPEF)
foreach slice $slices {
  read_spef -path $slice $::env(SLICE_SPEF)
}

set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $::env(MODE)
read_sdc $::env(SDC)
# The slice constraints derate the SRAM, which has a typical view only, by 10% each way.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x64]
# Port loads set after a SPEF are timed wrongly until it is read again.
read_spef $::env(TOP_SPEF)

set report [open $::env(REPORT) w]
set failures {}

proc say {text} {
  puts $::report $text
  puts $text
}

# ANNOTATION
# Every driver of a net with loads must have parasitics. Unused outputs, such as the carry
# complement of a full adder, drive no net and are left out.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated 0
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} continue
  set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    incr unannotated
  }
}
say "corner $::env(CORNER), mode $::env(MODE), $unannotated loaded drivers without parasitics"
if {$unannotated > 0} {
  lappend failures "$unannotated loaded drivers have no parasitics"
}

# WHOLE DESIGN
set setup [worst_slack -max]
set hold [worst_slack -min]
say [format "setup  worst %8.1f ps  total %10.1f ps" $setup [total_negative_slack -max]]
say [format "hold   worst %8.1f ps  total %10.1f ps" $hold [total_negative_slack -min]]
if {$setup < 0} {
  lappend failures [format "setup misses by %.1f ps" [expr {-$setup}]]
}
if {$hold < 0} {
  lappend failures [format "hold misses by %.1f ps" [expr {-$hold}]]
}

# SLICE CLOCKS
# The slice budgets count from the mean clock arrival at each copy's own registers.
set period [get_property [get_clocks $::env(CLOCK)] period]
set uncertainty $::env(SETUP_UNCERTAINTY_PS)
set budget $::env(SLICE_BUDGET_PS)
set hold_budget $::env(SLICE_HOLD_PS)
set pins_by_slice {}
foreach pin [all_registers -clock_pins] {
  set name [get_full_name $pin]
  set slice [lindex [split $name /] 0]
  if {$slice in $slices} {
    dict lappend pins_by_slice $slice $pin
  }
}
set mean {}
foreach slice $slices {
  set sum 0.0
  set count 0
  foreach pin [dict get $pins_by_slice $slice] {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]} continue
    set sum [expr {$sum + ($early + $late) / 2}]
    incr count
  }
  if {!$count} {
    error "no clocked register in $slice"
  }
  dict set mean $slice [expr {$sum / $count}]
  say [format "%-10s %5d registers, mean clock arrival %6.1f ps" $slice $count [dict get $mean $slice]]
}

# HOP PORTS
# Each slice port is held to its budget inside the slice, as the slice's own sign-off holds
# it. The input budget leaves the path from the pin to the capture register the budget after
# the mean arrival, and the output budget asks the pin to switch within the budget of the mean
# arrival. Arrival and slack are read at the port pin itself, for the worse edge.
proc inside_slack {pin side} {
  upvar #0 period period uncertainty uncertainty budget budget hold_budget hold_budget mean mean
  set slice [lindex [split [get_full_name $pin] /] 0]
  set slice_mean [dict get $mean $slice]
  set direction [get_property $pin direction]
  set worst ""
  foreach edge {rise fall} {
    set arrival [get_property $pin arrival_${side}_$edge]
    set flat [get_property $pin slack_${side}_$edge]
    # A pin that no path of this kind passes reads as infinite.
    if {![string is double -strict $arrival] || ![string is double -strict $flat]} continue
    if {abs($arrival) > 1e6 || abs($flat) > 1e6} continue
    if {$direction eq "input" && $side eq "max"} {
      set inside [expr {$flat + $arrival - ($slice_mean + $period - $uncertainty - $budget)}]
    } elseif {$direction eq "input"} {
      set inside [expr {$flat - $arrival + $slice_mean + $hold_budget}]
    } elseif {$side eq "max"} {
      set inside [expr {$slice_mean + $budget - $arrival}]
    } else {
      set inside [expr {$arrival - ($slice_mean + $hold_budget)}]
    }
    if {$worst eq "" || $inside < [lindex $worst 0]} {
      set worst [list $inside $flat]
    }
  }
  return $worst
}

proc owner {pin} {
  set first [lindex [split [get_full_name $pin] /] 0]
  return [expr {$first in $::slices ? $first : ""}]
}

# A hop is the worst path into a slice's input port, which starts in the slice before it or
# in the top, or the worst path out of a slice's output port that ends in the top. It meets its
# budgets when every slice port on it does, and then it must meet flat timing too.
set hops {}
foreach slice $slices {
  foreach pin [get_pins $slice/*] {
    set port [lindex [split [get_full_name $pin] /] end]
    if {![regexp {^(in_|out_|scan_in|scan_out)} $port]} continue
    set direction [get_property $pin direction]
    foreach side {max min} {
      set path [lindex [find_timing_paths -through $pin -path_delay $side] 0]
      if {$path eq ""} continue
      set far [expr {$direction eq "input" ? [owner [get_property $path startpoint]] : [owner [get_property $path endpoint]]}]
      if {$direction eq "output" && $far ne ""} continue
      set near [inside_slack $pin $side]
      if {$near eq ""} continue
      lassign $near inside flat
      set names [get_full_name $pin]
      set insides [list $inside]
      if {$far ne ""} {
        regsub {^in_} $port out_ partner_port
        regsub {^scan_in} $partner_port scan_out partner_port
        set partner [inside_slack [get_pins $far/$partner_port] $side]
        if {$partner ne ""} {
          lappend insides [lindex $partner 0]
          set names "$far/$partner_port to [get_full_name $pin]"
        }
      }
      lappend hops [list $names $side [tcl::mathfunc::min {*}$insides] $flat]
    }
  }
}

set over_budget 0
set within_budget_failed 0
foreach hop $hops {
  lassign $hop names side inside flat
  if {$inside < 0} {
    incr over_budget
  } elseif {$flat < 0} {
    incr within_budget_failed
  }
}
say "hop ports: [llength $hops] hop paths checked, $over_budget over a slice budget, $within_budget_failed within the budgets but failing flat"
foreach side {max min} word {setup hold} {
  say "$word, worst flat slack of a hop:"
  set ranked [lsort -real -index 3 [lmap hop $hops { if {[lindex $hop 1] ne $side} continue; set hop }]]
  foreach hop [lrange $ranked 0 4] {
    lassign $hop names - inside flat
    say [format "  %-60s flat %7.1f ps, slice budgets %7.1f ps" $names $flat $inside]
  }
}
if {$within_budget_failed} {
  lappend failures "$within_budget_failed hop paths meet their slice budgets and fail flat"
}

# PATHS
with_output_to_variable paths {
  report_checks -path_delay max -group_path_count 10 -format end
  report_checks -path_delay min -group_path_count 10 -format end
  report_checks -path_delay max -digits 1
  report_checks -path_delay min -digits 1
}
puts $report $paths
close $report

if {[llength $failures]} {
  puts "FLAT TIMING FAILED at $::env(CORNER) in $::env(MODE): [join $failures {; }]"
  exit 1
}
puts "flat timing met at $::env(CORNER) in $::env(MODE)"
