# LAYER SETTINGS OF A GLOBAL ROUTING OF THE ROUTED TOP
# The layer settings of flow/dalyra_rpc/global_route.tcl, for the global
# routings of the routed repair's round (ROUTE_REPAIR_GRT_LAYERS_TCL) and of
# the routed ECO (flow/dalyra_rpc/route_eco_settings.tcl). That file is not
# sourced there since it also legalizes (flow/common/legalize.tcl), which
# would move routed cells. The clock nets get met3 and met4
# (flow/dalyra_rpc/route_eco.tcl).
set_global_routing_layer_adjustment met1 0.25
set_global_routing_layer_adjustment met2 0.25
set_global_routing_layer_adjustment met3 0.15
set_global_routing_layer_adjustment met4 0.1
set_global_routing_layer_adjustment met5 0.1
set_routing_layers -signal met1-met5 -clock met3-met4
