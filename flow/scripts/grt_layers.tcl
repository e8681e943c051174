# Global-route layer adjustments, for the route stage (pre_global_route.tcl gives
# the reasons) and for the incremental route before detailed routing
# (pre_detail_route.tcl)
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.15
set_global_routing_layer_adjustment Metal4-Metal5 0.15
