# LOAD
# One corner a session, as sign-off times it. SPEF, if given, replaces the wire estimate.
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(DATABASE)
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $::env(MODE)
read_sdc $::env(SDC)
source $::env(RC_TCL)
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}
set limit $::env(LIMIT_PS)
set block [ord::get_db_block]

proc clock_arrival {pin} {
  with_output_to_variable text {report_arrival -digits 3 $pin}
  if {![regexp {\(lookup_clk \^\) r (-?\d[\d.]*):(-?\d[\d.]*)} $text -> early late]} {
    error "no rising lookup_clk arrival at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2}]
}

proc is_register {inst} {
  set master [$inst getMaster]
  expr {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]}
}

# PORT REGISTERS
# Registers reached from an input port, or reaching an output port, through logic alone.
proc port_registers {block direction patterns} {
  set found {}
  set nets {}
  foreach bterm [$block getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]] && [$bterm getNet] ne "NULL"} {
        lappend nets [$bterm getNet]
      }
    }
  }
  set seen {}
  for {set depth 0} {$depth < 12 && [llength $nets]} {incr depth} {
    set next {}
    foreach net $nets {
      if {[dict exists $seen $net]} continue
      dict set seen $net 1
      foreach iterm [$net getITerms] {
        if {[$iterm getSigType] in {POWER GROUND CLOCK}} continue
        if {$direction eq "in" && ![$iterm isInputSignal]} continue
        if {$direction eq "out" && ![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} continue
        if {[is_register $inst]} {
          dict set found [$inst getName] 1
          continue
        }
        if {[string match ICG* [[$inst getMaster] getName]]} continue
        foreach other [$inst getITerms] {
          if {[$other getNet] eq "NULL" || [$other getSigType] in {POWER GROUND}} continue
          if {($direction eq "in" && [$other isOutputSignal]) || ($direction eq "out" && [$other isInputSignal])} {
            lappend next [$other getNet]
          }
        }
      }
    }
    set nets $next
  }
  return [dict keys $found]
}

# ARRIVALS
set mean [mean_clock_arrival lookup_clk]
set failures 0
set report [open $::env(REPORT) w]
puts $report [format "corner %s, mode %s, mean register clock arrival %.1f ps, limit %.1f ps" \
  $::env(CORNER) $::env(MODE) $mean $limit]
foreach {group direction patterns} {capture in {in_* scan_in*} launch out {out_* scan_out*}} {
  set offsets {}
  foreach name [port_registers $block $direction $patterns] {
    lappend offsets [list [expr {[clock_arrival [get_pins $name/CLK]] - $mean}] $name]
  }
  if {![llength $offsets]} {
    puts $report "$group: no registers found"
    incr failures
    continue
  }
  set sorted [lsort -real -index 0 $offsets]
  lassign [lindex $sorted 0] earliest earliest_name
  lassign [lindex $sorted end] latest latest_name
  set outside [llength [lmap entry $offsets { if {abs([lindex $entry 0]) <= $limit} continue; set entry }]]
  puts $report [format "%-8s %5d registers, %+6.1f to %+6.1f ps from the mean, %d beyond the limit" \
    $group [llength $offsets] $earliest $latest $outside]
  puts $report "         earliest $earliest_name"
  puts $report "         latest   $latest_name"
  incr failures $outside
}

# SRAM CLOCK PINS
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  puts $report [format "sram     %+6.1f ps from the mean  %s" \
    [expr {[clock_arrival [get_pins [$inst getName]/clk]] - $mean}] [$inst getName]]
}
close $report

if {$failures} {
  puts "PORT SKEW FAILED: $failures port registers beyond $limit ps of the mean at $::env(CORNER)"
  exit 1
}
puts "port skew within $limit ps of the mean at $::env(CORNER)"
