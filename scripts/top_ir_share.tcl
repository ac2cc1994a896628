# LOAD
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# LAYER RESISTANCE
# Each metal's sheet resistance is the platform's wire resistance times the layer's least
# width, and each cut has the platform's via resistance. M8 and M9 have no figures in the
# platform and take M7's. M5 is taken as ideal: the slices' supply pins are the M5 straps of
# the slice's own grid, whose drop is the slice's share.
set rc [open $::env(RC_TCL)]
set platform [read $rc]
close $rc
set ohms {}
foreach {- layer kilohms} [regexp -all -inline {set_layer_rc -(?:layer|via) (\S+) -resistance (\S+)} $platform] {
  dict set ohms $layer [expr {1000.0 * $kilohms}]
}
foreach layer [$tech getLayers] {
  set name [$layer getName]
  set source [expr {$name in {M8 M9} ? "M7" : $name}]
  if {![dict exists $ohms $source]} continue
  if {[$layer getType] eq "CUT"} {
    $layer setResistance [dict get $ohms $source]
  } elseif {$name eq "M5"} {
    $layer setResistance 1e-6
  } else {
    $layer setResistance [expr {[dict get $ohms $source] * [ord::dbu_to_microns [$layer getWidth]]}]
  }
}

# SOURCES
# The bumps feed their net's M9 straps at the points of the sign-off configuration, each a
# 2 um square. The solver feeds a net over all of its pins, so the straps that are pins become
# plain wires and the bump squares the only pin.
set bumps [open $::env(BUMPS)]
set text [read $bumps]
close $bumps
proc feed {net text} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  if {![regexp "sources\\.[$net getName] = \\\[(.*?)\\\]\\\]" $text -> list]} {
    error "no sources of [$net getName] in $::env(BUMPS)"
  }
  set wire [odb::dbSWire_create $net ROUTED]
  foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] {
        odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
      }
      odb::dbBPin_destroy $pin
    }
  }
  set port [lindex [$net getBTerms] 0]
  set pin [odb::dbBPin_create $port]
  set count 0
  foreach {- layer x y} [regexp -all -inline {\["(\w+)", ([\d.]+), ([\d.]+)} $list] {
    odb::dbBox_create $pin [$tech findLayer $layer] [ord::microns_to_dbu [expr {$x - 1}]] \
      [ord::microns_to_dbu [expr {$y - 1}]] [ord::microns_to_dbu [expr {$x + 1}]] [ord::microns_to_dbu [expr {$y + 1}]]
    incr count
  }
  $pin setPlacementStatus FIRM
  return $count
}

# POWER
# The slices draw their measured power, and the top's own cells, whose drop sign-off judges
# with real M5, draw nothing here.
set slices 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(SLICE)} {
    psm::set_inst_power $inst [sta::cmd_scene] [expr {$::env(SLICE_MW) / 1000.0}]
    incr slices
  }
}
if {!$slices} {
  error "no instance of $::env(SLICE)"
}

# DROP
set volts $::env(VOLTS)
set report [open $::env(REPORT) w]
set failures {}
foreach name {VDD VSS} {
  set net [$block findNet $name]
  set points [feed $net $text]
  foreach other [$block getNets] {
    if {[$other getSigType] eq "POWER"} { set_pdnsim_net_voltage -net [$other getName] -voltage $volts }
    if {[$other getSigType] eq "GROUND"} { set_pdnsim_net_voltage -net [$other getName] -voltage 0 }
  }
  set csv [file rootname $::env(REPORT)]_$name.csv
  analyze_power_grid -net $name -voltage_file $csv
  set worst 0.0
  set place ""
  set file [open $csv]
  gets $file
  while {[gets $file line] >= 0} {
    lassign [split $line ,] inst - - x y voltage
    set drop [expr {$name eq "VDD" ? $volts - $voltage : $voltage}]
    if {$drop > $worst} {
      set worst $drop
      set place "$inst ($x, $y)"
    }
  }
  close $file
  set percent [expr {100.0 * $worst / $volts}]
  set text_line [format "%s: %d feed points, %d slices at %s mW, worst drop %.2f mV (%.3f%%) at %s" \
    $name $points $slices $::env(SLICE_MW) [expr {1000 * $worst}] $percent $place]
  puts $report $text_line
  puts $text_line
  if {$percent > $::env(LIMIT_PCT)} {
    lappend failures [format "%s drops %.3f%%, over %s%%" $name $percent $::env(LIMIT_PCT)]
  }
}
close $report

if {[llength $failures]} {
  puts "TOP DROP FAILED: [join $failures {; }]"
  exit 1
}
puts "the top's grid holds its share of the drop"
