source [file join [file dirname [info script]] hold_release.tcl]
restore_hold 0
