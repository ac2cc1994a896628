# LOAD
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set volts $::env(VOLTS)

# LAYER RESISTANCE
# Each metal's sheet resistance is the platform's wire resistance times the layer's least
# width, and each cut has the platform's via resistance. The platform gives M8 and M9 no
# figure. They take M7's sheet resistance (0.401 ohm a square), which is what sign-off's
# drop check applies to them.
set rc [open $::env(RC_TCL)]
set platform [read $rc]
close $rc
set ohms {}
foreach {- layer kilohms} [regexp -all -inline {set_layer_rc -(?:layer|via) (\S+) -resistance (\S+)} $platform] {
  dict set ohms $layer [expr {1000.0 * $kilohms}]
}
set sheet {}
foreach layer [$tech getLayers] {
  set name [$layer getName]
  if {![dict exists $ohms $name]} continue
  if {[$layer getType] eq "CUT"} {
    $layer setResistance [dict get $ohms $name]
  } else {
    dict set sheet $name [expr {[dict get $ohms $name] * [ord::dbu_to_microns [$layer getWidth]]}]
    $layer setResistance [dict get $sheet $name]
  }
}
foreach name {M8 M9} {
  [$tech findLayer $name] setResistance [dict get $sheet M7]
}

# SOURCES
# The bumps feed their net's M9 straps at the points of the sign-off configuration, each a
# 2 um square. The solver feeds a net over all of its pins, so the straps that are pins become
# plain wires and the bump squares the only pin.
set bumps [open $::env(BUMPS)]
set text [read $bumps]
close $bumps
proc feed {net text} {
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

# TOP CELLS
# Each of the top's own cells draws the power that sign-off's power check gave it in the
# workload.
set cell_power {}
set file [open $::env(TOP_POWER)]
if {[gets $file] ne "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"} {
  error "$::env(TOP_POWER) is not a power report of instances"
}
while {[gets $file line] >= 0} {
  lassign [split $line \t] name master - - - watts
  if {$master ne $::env(SLICE) && $watts > 0} {
    dict set cell_power $name $watts
  }
}
close $file
set top_watts 0.0
set top_cells 0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[dict exists $cell_power $name]} {
    set_pdnsim_inst_power -inst [$inst getName] -power [dict get $cell_power $name]
    set top_watts [expr {$top_watts + [dict get $cell_power $name]}]
    incr top_cells
    dict unset cell_power $name
  }
}
if {!$top_cells} {
  error "no cell of $::env(TOP_POWER) draws power in [$block getName]"
}
if {[dict size $cell_power]} {
  error "[dict size $cell_power] cells of $::env(TOP_POWER) are not in $::env(DEF), such as [lindex [dict keys $cell_power] 0]"
}

# SLICES
# The solver takes a hardened block's current at one node joined to the middle of each of its
# pin shapes, so each strap takes its share at its midpoint. Here the straps become plain
# wires of the net, and the slice's current leaves them where the slice's own drop analysis
# draws it, at its M5 to M4 vias, through a one-pin load cell on each via.
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(SLICE)} {
    lappend slices $inst
  }
}
if {![llength $slices]} {
  error "no instance of $::env(SLICE)"
}

# Slice power. With SRAM_MW set, each slice draws its cells' part from the slice's power
# report and its SRAMs at SRAM_MW each, in place of SLICE_MW.
set slice_mw $::env(SLICE_MW)
set slice_power_note ""
if {[info exists ::env(SRAM_MW)] && $::env(SRAM_MW) ne ""} {
  set file [open $::env(SLICE_POWER)]
  if {[gets $file] ne "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"} {
    error "$::env(SLICE_POWER) is not a power report of instances"
  }
  set cells_watts 0.0
  set srams 0
  while {[gets $file line] >= 0} {
    lassign [split $line \t] - master - - - watts
    if {$master eq $::env(SRAM_CELL)} {
      incr srams
    } else {
      set cells_watts [expr {$cells_watts + $watts}]
    }
  }
  close $file
  if {!$srams} {
    error "no $::env(SRAM_CELL) in $::env(SLICE_POWER)"
  }
  set slice_mw [format %.2f [expr {1000 * $cells_watts + $srams * $::env(SRAM_MW)}]]
  set slice_power_note [format " (cells %.2f mW and %d SRAMs at %s mW)" [expr {1000 * $cells_watts}] $srams $::env(SRAM_MW)]
  puts "slice power $slice_mw mW$slice_power_note"
}

proc place {inst x y} {
  set box [$inst getBBox]
  switch [$inst getOrient] {
    R0 { return [list [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}]] }
    MY { return [list [expr {[$box xMax] - $x}] [expr {[$box yMin] + $y}]] }
    MX { return [list [expr {[$box xMin] + $x}] [expr {[$box yMax] - $y}]] }
    R180 { return [list [expr {[$box xMax] - $x}] [expr {[$box yMax] - $y}]] }
    default { error "[$inst getName] is turned ([$inst getOrient])" }
  }
}

# With SLICE_CURRENTS=pins the slices keep the solver's own model, as sign-off has them.
if {$::env(SLICE_CURRENTS) eq "pins"} {
  foreach inst $slices {
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$slice_mw / 1000.0}]
  }
  set loads(VDD) [llength $slices]
  set loads(VSS) [llength $slices]
}

# Load cells, one pin on M5 each
set strap_layer [$tech findLayer M5]
set side [ord::dbu_to_microns [$strap_layer getWidth]]
set half [expr {[$strap_layer getWidth] / 2}]
set lef_file [file rootname $::env(REPORT)]_loads.lef
set lef [open $lef_file w]
foreach name {VDD VSS} {
  set use [expr {$name eq "VDD" ? "POWER" : "GROUND"}]
  puts $lef "MACRO slice_load_$name\n  CLASS CORE ;\n  ORIGIN 0 0 ;\n  SIZE $side BY $side ;"
  puts $lef "  PIN $name\n    DIRECTION INOUT ;\n    USE $use ;\n    PORT\n      LAYER M5 ;"
  puts $lef "        RECT 0 0 $side $side ;\n    END\n  END $name\nEND slice_load_$name\n"
}
puts $lef "END LIBRARY"
close $lef
read_lef $lef_file

foreach name [expr {$::env(SLICE_CURRENTS) eq "pins" ? {} : {VDD VSS}}] {
  set net [$block findNet $name]
  set master [[ord::get_db] findMaster slice_load_$name]

  foreach inst $slices {
    set iterm [$inst findITerm $name]
    set wire [odb::dbSWire_create $net ROUTED]
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        lassign [place $inst [$box xMin] [$box yMin]] x0 y0
        lassign [place $inst [$box xMax] [$box yMax]] x1 y1
        odb::dbSBox_create $wire [$box getTechLayer] [expr {min($x0, $x1)}] [expr {min($y0, $y1)}] \
          [expr {max($x0, $x1)}] [expr {max($y0, $y1)}] STRIPE
      }
    }
    $iterm disconnect
  }

  # Currents of the slice's own analysis, scaled to the slice's power here. A few vias sit on
  # short M5 pieces beside a strap, which the abstract leaves out, so they move onto the
  # nearest strap of their net.
  set straps {}
  foreach pin [[[[lindex $slices 0] findITerm $name] getMTerm] getMPins] {
    foreach box [$pin getGeometry] {
      lappend straps [$box xMin] [$box xMax]
    }
  }
  set file [open [file join $::env(SLICE_CURRENTS) $name.current.csv]]
  set vias {}
  set total 0.0
  set moved 0
  while {[gets $file line] >= 0} {
    if {![regexp {^M4,([\d.]+),([\d.]+),M5,[\d.]+,[\d.]+,(\S+)$} $line -> x y amps]} continue
    set x [ord::microns_to_dbu $x]
    set nearest {}
    foreach {low high} $straps {
      set distance [expr {$x < $low ? $low - $x : ($x > $high ? $x - $high : 0)}]
      if {$nearest eq "" || $distance < [lindex $nearest 0]} {
        set nearest [list $distance [expr {($low + $high) / 2}]]
      }
    }
    if {[lindex $nearest 0] > 0} {
      if {[lindex $nearest 0] > [ord::microns_to_dbu 1]} {
        error "a $name via of the slice at ([ord::dbu_to_microns $x], $y) lies over 1 um from its straps"
      }
      set x [lindex $nearest 1]
      incr moved
    }
    lappend vias $x [ord::microns_to_dbu $y] $amps
    set total [expr {$total + $amps}]
  }
  close $file
  if {$total <= 0} {
    error "no M5 to M4 via currents of $name in $::env(SLICE_CURRENTS)"
  }
  set scale [expr {$slice_mw / 1000.0 / $volts / $total}]

  set count 0
  foreach inst $slices {
    foreach {x y amps} $vias {
      lassign [place $inst $x $y] x y
      set load [odb::dbInst_create $block $master slice_load_${name}_[incr count]]
      $load setLocation [expr {$x - $half}] [expr {$y - $half}]
      $load setPlacementStatus FIRM
      [$load findITerm $name] connect $net
      set_pdnsim_inst_power -inst [$load getName] -power [expr {$amps * $scale * $volts}]
    }
  }
  set loads($name) $count
  puts "$name: [expr {[llength $vias] / 3}] vias of the slice, $moved moved onto a strap"
}

# DROP
set slice_names {}
foreach inst $slices {
  dict set slice_names [$inst getName] 1
}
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

  set worst(slices) 0.0
  set worst(cells) 0.0
  set where(slices) ""
  set where(cells) ""
  set file [open $csv]
  gets $file
  while {[gets $file line] >= 0} {
    lassign [split $line ,] inst - - x y voltage
    set drop [expr {$name eq "VDD" ? $volts - $voltage : $voltage}]
    set group [expr {[string match slice_load_* $inst] || [dict exists $slice_names $inst] ? "slices" : "cells"}]
    if {$drop > $worst($group)} {
      set worst($group) $drop
      set where($group) "($x, $y)"
    }
  }
  close $file

  foreach group {slices cells} {
    set percent [expr {100.0 * $worst($group) / $volts}]
    if {$group eq "slices"} {
      set what [format "%d slices at %s mW%s on %d load points" [llength $slices] $slice_mw $slice_power_note $loads($name)]
    } else {
      set what [format "%d top cells at %.2f mW" $top_cells [expr {1000 * $top_watts}]]
    }
    set line [format "%s %s: %d feed points, %s, worst drop %.2f mV (%.3f%%) at %s" \
      $name $group $points $what [expr {1000 * $worst($group)}] $percent $where($group)]
    puts $report $line
    puts $line
    if {$percent > $::env(LIMIT_PCT)} {
      lappend failures [format "%s drops %.3f%% at the %s, over %s%%" $name $percent $group $::env(LIMIT_PCT)]
    }
  }
}
close $report

if {[llength $failures]} {
  puts "TOP DROP FAILED: [join $failures {; }]"
  exit 1
}
puts "the top's grid holds its share of the drop"
