# Global-route congestion of the placed hge_top

read_db $::env(HGE_TOP_ODB)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# Route in a scratch session only, to read the overflow and where it lies.
global_route -allow_congestion -congestion_report_file $::env(HGE_TOP_REPORTS)/congestion.rpt -verbose
