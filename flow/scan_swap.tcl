# SCAN FLIP-FLOPS
# Every DFFHQNx1-3 becomes the SDFHx1-3 of its flavour, under the same name and with the same
# connections, so that equivalence and sign-off pair it with the RTL register. The scan input
# stays open until the chains are stitched after global placement.
set block [ord::get_db_block]
set db [ord::get_db]
set enable_port [$block findBTerm $::env(SCAN_ENABLE_PORT)]
if {$enable_port eq "NULL" || [$enable_port getNet] eq "NULL"} {
  error "no net on the scan enable port $::env(SCAN_ENABLE_PORT)"
}
set scan_enable [$enable_port getNet]

set swapped 0
set plain {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $name -> drive flavour]} {
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    set connections {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
        lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    set inst_name [$inst getName]
    set group [$inst getGroup]
    set location [$inst getLocation]
    set status [$inst getPlacementStatus]
    odb::dbInst_destroy $inst

    set scan_inst [odb::dbInst_create $block $scan_master $inst_name]
    foreach {pin net} $connections {
      [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SE] connect $scan_enable
    if {$group ne "NULL"} {
      $group addInst $scan_inst
    }
    if {$status ne "NONE"} {
      $scan_inst setLocation {*}$location
      $scan_inst setPlacementStatus $status
    }
    incr swapped
  } elseif {[$master isSequential] && ![$master isBlock] && ![regexp {^(ICG|SDF)} $name]} {
    lappend plain "[$inst getName] ($name)"
  }
}

if {[llength $plain]} {
  error "flip-flops without a scan twin: [lrange $plain 0 9]"
}
puts "scan: $swapped flip-flops swapped to scan flip-flops"
