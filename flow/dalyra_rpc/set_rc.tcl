source $::env(PLATFORM_DIR)/setRC.tcl

# Clock nets route on met3 to met5 (flow/dalyra_rpc/global_route.tcl).
set_wire_rc -clock -layers {met3 met4 met5}
