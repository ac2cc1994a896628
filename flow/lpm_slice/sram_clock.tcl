# SRAM CLOCK PINS
# The SRAMs need 50 ps of hold at every corner, and their inputs come straight from registers.
# The tree gives each SRAM a leaf buffer of its own at its channel mouth, balanced with the
# registers. Each leaf then moves up the tree, one level at a time and timed after each move,
# until its SRAM is clocked SRAM_CLOCK_LEAD ps ahead of the mean register arrival at the fast
# corner, where hold is tightest. A level is worth 20 to 35 ps there, so the leaf stays at the
# level whose lead is nearest that aim, but never less than SRAM_CLOCK_LEAD_MIN ps. The early
# clock also gives the read path that much more time. The tree has inverting levels, so a leaf
# only moves to a net of its input's sense.

# The transition that a rising clock edge causes at the pin, and its arrival midway between
# early and late.
proc clock_edge {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
  set number {(-?\d[\d.]*|---)}
  if {![regexp "\\(lookup_clk \\^\\) r $number:$number f $number:$number" $text -> rise_early rise_late fall_early fall_late]} {
    error "no lookup_clk arrival at [get_full_name $pin]"
  }
  if {$rise_early ne "---"} {
    return [list rise [expr {($rise_early + $rise_late) / 2}]]
  }
  return [list fall [expr {($fall_early + $fall_late) / 2}]]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc iterm_pin {iterm} {
  get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

proc upper_net {net} {
  set driver [net_driver $net]
  if {$driver eq ""} {
    return ""
  }
  set input [[$driver getInst] findITerm A]
  if {$input eq "NULL"} {
    return ""
  }
  return [$input getNet]
}

set block [ord::get_db_block]
set lead $::env(SRAM_CLOCK_LEAD)
set lead_min $::env(SRAM_CLOCK_LEAD_MIN)
set mean [mean_clock_arrival lookup_clk fast]
set slow_mean [mean_clock_arrival lookup_clk slow]
estimate_parasitics -placement

foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set pin [get_pins $name/clk]
  set net [[$inst findITerm clk] getNet]
  set leaf [net_driver $net]
  if {$leaf eq "" || [llength [$net getITerms]] != 2 || [[$leaf getInst] findITerm A] eq "NULL"} {
    error "$name/clk has no leaf buffer of its own"
  }
  set input [[$leaf getInst] findITerm A]
  set sense [lindex [clock_edge [iterm_pin [net_driver [$input getNet]]] fast] 0]
  set arrival [lindex [clock_edge $pin fast] 1]
  set places [list [list [$input getNet] $arrival]]
  while {$arrival - $mean > -$lead} {
    set upper [upper_net [$input getNet]]
    while {$upper ne "" && [net_driver $upper] ne ""
           && [lindex [clock_edge [iterm_pin [net_driver $upper]] fast] 0] ne $sense} {
      set upper [upper_net $upper]
    }
    if {$upper eq "" || [net_driver $upper] eq ""} break
    $input disconnect
    $input connect $upper
    estimate_parasitics -placement
    set moved [lindex [clock_edge $pin fast] 1]

    # Far from the clock pin the wire up to a higher net can cost more than the level saves.
    if {$moved > $arrival - 1.0} break
    set arrival $moved
    lappend places [list $upper $arrival]
  }

  # The level nearest the aim with at least the least lead, else the earliest one.
  set chosen [lindex $places end]
  foreach place $places {
    set place_lead [expr {$mean - [lindex $place 1]}]
    if {$place_lead >= $lead_min
        && abs($place_lead - $lead) < abs($mean - [lindex $chosen 1] - $lead)} {
      set chosen $place
    }
  }
  if {[$input getNet] ne [lindex $chosen 0]} {
    $input disconnect
    $input connect [lindex $chosen 0]
    estimate_parasitics -placement
  }
  puts [format "sram clock %-50s %d levels up, %+6.1f ps at fast and %+6.1f ps at slow from the mean" \
    $name [lsearch -exact $places $chosen] [expr {[lindex [clock_edge $pin fast] 1] - $mean}] \
    [expr {[lindex [clock_edge $pin slow] 1] - $slow_mean}]]
}

# UNLOADED TREE BUFFERS
# A leaf that moved up can leave the buffers that fed it with no load. They are removed, and
# then any buffer that drove only those. The tree's own dummy loads are kept.
set removed -1
while {$removed != 0} {
  set removed 0
  foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} continue
    set output [$inst findITerm Y]
    if {$output eq "NULL"} continue
    set net [$output getNet]
    if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} continue
    puts "removed unloaded clock buffer [$inst getName]"
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
    incr removed
  }
}
estimate_parasitics -placement
