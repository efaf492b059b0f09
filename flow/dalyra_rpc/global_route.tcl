source $::env(RPC_COMMON_DIR)/legalize.tcl
source $::env(RPC_COMMON_DIR)/grt_macros.tcl

# Lower layers keep room for the detailed router's pin access. Set here and
# not in placement, whose cell inflation reads the same adjustments. met1
# kept 0.45 until rpc-9, whose global routing did not converge; the partition
# routes clean with 0.25, and rpc-10 overflowed only 1,502 after 15 rounds
# with 0.2 on every layer.
set_global_routing_layer_adjustment met1 0.25
set_global_routing_layer_adjustment met2 0.25
set_global_routing_layer_adjustment met3 0.15
set_global_routing_layer_adjustment met4 0.1
set_global_routing_layer_adjustment met5 0.1

# Clock nets route on met3 to met5, where the trunks' long runs see the least
# capacitance, and the estimates before routing assume the same layers.
set_routing_layers -signal met1-met5 -clock met3-met5
