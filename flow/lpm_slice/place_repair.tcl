source [file join [file dirname [info script]] .. dont_use.tcl]
source [file join [file dirname [info script]] .. hold_release_place.tcl]
