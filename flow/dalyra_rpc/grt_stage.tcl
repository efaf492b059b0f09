# GLOBAL ROUTING STAGE OF THE TOP
# The stock stage routes the nets that its repairs touch again with
# "global_route -end_incremental", which stops with GRT-0116 whenever any
# overflow is left, although the first routing allowed it (rpc-16, rpc-17).
# This stage writes the same results without those repairs: the routed
# repair after detailed routing repairs against extracted wires instead, and
# repairs antennas there too. flow/rpc.mk runs it in place of the stock stage.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
source $::env(PRE_GLOBAL_ROUTE_TCL)
pin_access
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt {*}$::env(GLOBAL_ROUTE_ARGS)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
write_guides $::env(RESULTS_DIR)/route.guide
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
