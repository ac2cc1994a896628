# SETUP REPAIR ALONE
source [file join [file dirname [info script]] .. hold_release.tcl]
release_hold
