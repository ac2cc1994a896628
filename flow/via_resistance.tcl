# VIA RESISTANCE
# The kit's technology LEF gives its cut layers no resistance, so extraction would take every
# via as a short. Each cut layer takes the resistance that the kit's RC script gives it for
# estimates, which that script states in kilohms.
set rc_script [expr {[info exists ::env(RC_TCL)] ? $::env(RC_TCL) : $::env(SET_RC_TCL)}]
set tech [ord::get_db_tech]
set handle [open $rc_script]
set cuts 0
foreach line [split [read $handle] \n] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer kilohms]} {
    set cut [$tech findLayer $layer]
    if {$cut eq "NULL"} {
      error "$rc_script names a via layer $layer that the technology lacks"
    }
    $cut setResistance [expr {$kilohms * 1000.0}]
    incr cuts
  }
}
close $handle
if {!$cuts} {
  error "$rc_script gives no via resistance"
}
