source [file join [file dirname [info script]] hold_path_parts.tcl]

# LOAD
# A tree stage's database, routed here as the flow's routing stages route it but with no repair,
# so that its clock arrivals can be read on extracted wires. The repairs after the tree leave the
# clock cells as they are.
require_env {DATABASE MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER OUTPUT DEF NETLIST}
require_files [list $::env(DATABASE)]
read_db $::env(DATABASE)

# ROUTING
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
pin_access
global_route -congestion_iterations 30 -congestion_report_iter_step 5
detailed_route -verbose 1

write_db $::env(OUTPUT)
write_def $::env(DEF)
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(NETLIST)
