foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)
source [file join [file dirname [info script]] via_resistance.tcl]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(SPEF)
