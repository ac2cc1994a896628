# GLOBAL ROUTE TRIAL
read_db $::env(DATABASE)
set_global_routing_layer_adjustment M2-M5 0.25
set_routing_layers -signal M2-M5 -clock M4-M5
global_route -congestion_report_file $::env(CONGESTION) -allow_congestion
write_guides $::env(GUIDES)
