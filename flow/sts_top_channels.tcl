# ----------------------------------------------------------------------------
# sts_top_channels.tcl : trial global route and routing use of each channel
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] sts_top_channel_use.tcl]

load_database 3_place.odb
read_liberty $::env(LANE_LIB)
load_constraints

# Reserves as at the global route stage
set_global_routing_layer_adjustment $tech(layer,min)-$tech(layer,max,$top) $route(adjustment)
set_global_routing_layer_adjustment M4 0.15
set_global_routing_layer_adjustment M6 0.15

# The overflow passes are capped, since the use of each channel is judged
# here and not a routable result.
global_route -allow_congestion -congestion_iterations 10 -verbose

save_database 4_global_route.odb
report_channel_use channels.txt
