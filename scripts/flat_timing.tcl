# LOAD
# Both levels' final netlists are linked into one design, and each slice copy reads the slice
# SPEF under its own instance path.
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
set corner $::env(CORNER)
set ::env(SIGNOFF_MODE) $mode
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
say "corner $corner, mode $mode, $unannotated loaded drivers without parasitics"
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

# SLICE BUDGETS
# One set for every copy, by port group, as the slice's own constraints give it in this mode.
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

# SLICE CLOCKS
# The budgets count from the mean clock arrival at each copy's own registers, midway between
# early and late. SRAMs and clock gates are no registers here, as for the port budgets.
set pins_by_slice {}
set register_clock {}
foreach pin [all_registers -rise_clock $::env(CLOCK) -edge_triggered -clock_pins] {
  set slice [lindex [split [get_full_name $pin] /] 0]
  if {$slice ni $slices} continue
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell is_macro] || [string match ICG* [get_property $cell ref_name]]} continue
  dict lappend pins_by_slice $slice $pin
  dict set register_clock [get_full_name $cell] $pin
}
set mean {}
foreach slice $slices {
  set sum 0.0
  set count 0
  foreach pin [expr {[dict exists $pins_by_slice $slice] ? [dict get $pins_by_slice $slice] : {}}] {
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

# HOP OUTPUT ARRIVALS
# Only when HOP_ARRIVALS names a file: each copy's output pins with the copy's mean, for the
# allowances in the slice's flow constraints.
if {[info exists ::env(HOP_ARRIVALS)] && $::env(HOP_ARRIVALS) ne ""} {
  set arrivals [open $::env(HOP_ARRIVALS) w]
  puts $arrivals "# corner mode instance pin mean min_rise min_fall max_rise max_fall slack_min_rise slack_min_fall slack_max_rise slack_max_fall, in ps"
  foreach slice $slices {
    foreach pin [get_pins $slice/*] {
      set port [lindex [split [get_full_name $pin] /] end]
      if {[lindex [port_budget $port] 0] ne "output"} continue
      # A pin on no net, such as an unread output of the last copy, reads as empty.
      set times [lmap property {arrival_min_rise arrival_min_fall arrival_max_rise arrival_max_fall
        slack_min_rise slack_min_fall slack_max_rise slack_max_fall} {
        set value [get_property $pin $property]
        expr {$value eq "" ? "-" : $value}
      }]
      puts $arrivals [join [list $corner $mode $slice $port [dict get $mean $slice] {*}$times]]
    }
  }
  close $arrivals
}

# PORT MARGINS
# How much of its budget the part of a hop inside a slice leaves, read at the port pin for the
# worse edge. An input's required time must come no earlier than the latest arrival that the
# budget allows, and its hold requirement no later than the earliest. An output must switch
# within the budget's times of the mean arrival.
proc margin {pin side} {
  set slice [lindex [split [get_full_name $pin] /] 0]
  set slice_mean [dict get $::mean $slice]
  lassign [port_budget [lindex [split [get_full_name $pin] /] end]] kind latest earliest
  set worst ""
  foreach edge {rise fall} {
    set arrival [get_property $pin arrival_${side}_$edge]
    set flat [get_property $pin slack_${side}_$edge]
    # A pin that no path of this kind passes reads as infinite.
    if {![string is double -strict $arrival] || ![string is double -strict $flat]} continue
    if {abs($arrival) > 1e6 || abs($flat) > 1e6} continue
    if {$kind eq "input" && $side eq "max"} {
      set inside [expr {$flat + $arrival - $slice_mean - $latest}]
    } elseif {$kind eq "input"} {
      set inside [expr {$slice_mean + $earliest - ($arrival - $flat)}]
    } elseif {$side eq "max"} {
      set inside [expr {$slice_mean + $latest - $arrival}]
    } else {
      set inside [expr {$arrival - $slice_mean - $earliest}]
    }
    if {$worst eq "" || $inside < $worst} {
      set worst $inside
    }
  }
  return $worst
}

# The same launch margin with the launching register's clock taken midway between early and
# late, as the mean takes it. This leaves out the derate of the clock path that the launching
# and the capturing register share, which the slice's own sign-off credits back.
proc launch_at_mid {pin side start} {
  set cell [get_full_name [get_cells -of_objects $start]]
  if {![dict exists $::register_clock $cell]} {
    return ""
  }
  set clock_pin [dict get $::register_clock $cell]
  set spread [expr {[get_property $clock_pin arrival_max_rise] - [get_property $clock_pin arrival_min_rise]}]
  return [expr {[margin $pin $side] + $spread / 2}]
}

proc owner {object} {
  set first [lindex [split [get_full_name $object] /] 0]
  return [expr {$first in $::slices ? $first : "top"}]
}

# HOPS
# A hop path crosses a slice port: into a slice from the slice before it or from the top, or
# out of the last slice into the top. A path between two slices is taken at the input port and
# judged against both slices' budgets. It meets its budgets when every slice port on it does,
# and then it must meet flat timing too.
set hop_paths {}
foreach slice $slices {
  foreach pin [get_pins $slice/*] {
    set port [lindex [split [get_full_name $pin] /] end]
    lassign [port_budget $port] kind
    if {$kind ni {input output}} continue
    foreach side {max min} {
      # A port that no constrained path passes, such as an unread output of the last slice,
      # has no margin and is skipped.
      set near [margin $pin $side]
      if {$near eq ""} continue
      set path [lindex [find_timing_paths -through $pin -path_delay $side] 0]
      if {$path eq ""} {
        lappend failures "no path through [get_full_name $pin], which has a slack"
        continue
      }
      set launch ""
      set launch_mid ""
      set capture ""
      if {$kind eq "input"} {
        set far [owner [get_property $path startpoint]]
        set hop "$far to $slice"
        set capture $near
        if {$far ne "top"} {
          regsub {^in_} $port out_ partner_port
          regsub {^scan_in} $partner_port scan_out partner_port
          set partner [get_pins -quiet $far/$partner_port]
          set endpoint [get_property $path endpoint]
          if {$partner eq "" || ![llength [find_timing_paths -through $partner -to $endpoint -path_delay $side]]} {
            lappend failures "[get_full_name $pin] is not fed from $far/$partner_port"
            continue
          }
          set launch [margin $partner $side]
          set launch_mid [launch_at_mid $partner $side [get_property $path startpoint]]
          if {$launch eq ""} {
            lappend failures "no margin at $far/$partner_port"
            continue
          }
        }
      } else {
        set far [owner [get_property $path endpoint]]
        if {$far ne "top"} continue
        set hop "$slice to top"
        set launch $near
        set launch_mid [launch_at_mid $pin $side [get_property $path startpoint]]
      }
      dict lappend hop_paths $hop [list $side [get_full_name $pin] [get_property $path slack] $launch $launch_mid $capture]
    }
  }
}

set expected [list "top to [lindex $slices 0]"]
foreach slice [lrange $slices 0 end-1] next [lrange $slices 1 end] {
  lappend expected "$slice to $next"
}
lappend expected "[lindex $slices end] to top"

# One row a hop and a check, with the worst flat slack, the worst margin of each slice against
# its budget, and the paths over a budget or within the budgets and failing flat.
set checked 0
set over_budget 0
set within_budget_failed 0
set rows {}
foreach hop [lsort -dictionary [concat $expected [dict keys $hop_paths]]] {
  if {[dict exists $rows $hop]} continue
  foreach side {max min} check {setup hold} {
    set count 0
    set worst ""
    set worst_pin -
    set launch_worst ""
    set launch_mid_worst ""
    set capture_worst ""
    set over 0
    set failing 0
    foreach record [expr {[dict exists $hop_paths $hop] ? [dict get $hop_paths $hop] : {}}] {
      lassign $record record_side pin flat launch launch_mid capture
      if {$record_side ne $side} continue
      incr count
      if {$worst eq "" || $flat < $worst} {
        set worst $flat
        set worst_pin $pin
      }
      if {$launch ne "" && ($launch_worst eq "" || $launch < $launch_worst)} {
        set launch_worst $launch
      }
      if {$launch_mid ne "" && ($launch_mid_worst eq "" || $launch_mid < $launch_mid_worst)} {
        set launch_mid_worst $launch_mid
      }
      if {$capture ne "" && ($capture_worst eq "" || $capture < $capture_worst)} {
        set capture_worst $capture
      }
      if {($launch ne "" && $launch < 0) || ($capture ne "" && $capture < 0)} {
        incr over
      } elseif {$flat < 0} {
        incr failing
      }
    }
    if {!$count} {
      if {$hop in $expected} {
        lappend failures "no $check path on the hop $hop"
      }
      continue
    }
    incr checked $count
    incr over_budget $over
    incr within_budget_failed $failing
    set values [lmap value [list $worst $launch_worst $launch_mid_worst $capture_worst] { expr {$value eq "" ? "-" : [format %.1f $value]} }]
    dict lappend rows $hop [list $check $count {*}$values $over $failing $worst_pin]
  }
}

set hops [open $::env(HOPS) w]
set heading [format "%-22s %-5s %-4s %-5s %5s %8s %8s %8s %8s %5s %5s  %s" hop mode corner check paths flat launch mid capture over fail "worst path through"]
puts $hops "# Slack and slice budget margins in ps. Flat is the worst flat slack, launch and capture are the worst margins of the slices against their port budgets, and mid is the launch margin with the launching register clocked midway between its early and late arrival. Over counts the paths over a budget, and fail those within the budgets that fail flat."
puts $hops $heading
say "hop ports: $checked hop paths checked, $over_budget over a slice budget, $within_budget_failed within the budgets but failing flat"
say $heading
dict for {hop hop_rows} $rows {
  foreach row $hop_rows {
    lassign $row check count worst launch launch_mid capture over failing pin
    set line [format "%-22s %-5s %-4s %-5s %5d %8s %8s %8s %8s %5d %5d  %s" $hop $mode $corner $check $count $worst $launch $launch_mid $capture $over $failing $pin]
    say $line
    if {$check in $::env(HOP_CHECKS)} {
      puts $hops $line
    }
  }
}
close $hops
if {$within_budget_failed} {
  lappend failures "$within_budget_failed hop paths meet their slice budgets and fail flat"
}

# PATH GROUPS
# The worst path to every endpoint, put in one group by where it starts and ends: at a top
# port, between two parts of the design (the hops), within one slice or within the top. The
# same endpoints are counted again by the clock that captures them.
proc part {object} {
  if {[string first / [get_full_name $object]] < 0} {
    return port
  }
  return [owner $object]
}

proc summed {key} {
  expr {[dict exists $::summary $key] ? [dict get $::summary $key] : 0}
}

set groups {hops slices top ports}
set summary {}
set worst_paths {}
foreach side {max min} check {setup hold} {
  foreach path [find_timing_paths -path_delay $side -group_path_count 100000000 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    set from [part $start]
    set to [part $end]
    if {$from eq "port" || $to eq "port"} {
      set group ports
    } elseif {$from ne $to} {
      set group hops
    } elseif {$from eq "top"} {
      set group top
    } else {
      set group slices
    }
    set clock [get_property $path endpoint_clock]
    set clock [expr {$clock eq "" ? "unclocked" : [get_name $clock]}]
    foreach key [list $group $clock all] {
      dict incr summary "$key $check endpoints"
      if {$slack < 0} {
        dict incr summary "$key $check failing"
        dict set summary "$key $check total" [expr {[summed "$key $check total"] + $slack}]
      }
      if {![dict exists $summary "$key $check worst"] || $slack < [dict get $summary "$key $check worst"]} {
        dict set summary "$key $check worst" $slack
      }
    }
    dict lappend worst_paths "$group $check" [list $slack $start $end]
  }
}

say ""
say [format "%-12s %-5s %9s %7s %9s %11s" group check endpoints failing "worst ps" "total ps"]
set clocks [lsort [lmap key [dict keys $summary] { lindex $key 0 }]]
set names [concat $groups [lsort -unique [lmap name $clocks { if {$name in $groups || $name eq "all"} continue; set name }]] all]
foreach name $names {
  foreach check {setup hold} {
    if {![dict exists $summary "$name $check endpoints"]} continue
    say [format "%-12s %-5s %9d %7d %9.1f %11.1f" $name $check [dict get $summary "$name $check endpoints"] \
      [summed "$name $check failing"] [dict get $summary "$name $check worst"] [summed "$name $check total"]]
  }
}

# WORST PATHS
foreach group $groups {
  foreach side {max min} check {setup hold} {
    if {![dict exists $worst_paths "$group $check"]} continue
    foreach entry [lrange [lsort -real -index 0 [dict get $worst_paths "$group $check"]] 0 2] {
      lassign $entry slack start end
      set from [expr {[part $start] eq "port" ? "-from" : "-through"}]
      with_output_to_variable text {report_checks $from $start -to $end -path_delay $side -digits 1}
      puts $report "\n== $group, $check, [format %.1f $slack] ps"
      puts $report $text
    }
  }
}
close $report

if {[llength $failures]} {
  puts "FLAT TIMING FAILED at $corner in $mode: [join $failures {; }]"
  exit 1
}
puts "flat timing met at $corner in $mode"
