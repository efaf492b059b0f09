# GLOBAL ROUTING STAGE OF THE TOP
# The stock stage routes the nets that its repairs touch again with
# "global_route -end_incremental", which stops with GRT-0116 whenever any
# overflow is left, although the first routing allowed it (rpc-16, rpc-17).
# This stage writes the same results without those repairs: the routed
# repair after detailed routing repairs against extracted wires instead.
# Antennas are repaired here, in POST_GLOBAL_ROUTE_TCL, ahead of detailed
# routing: in rpc-26 the detailed router had left 56 violations, and the
# antenna repair after it put 3,205 diodes on 1,214 nets and moved 1,322
# cells, which gave its next detailed routing 42,201 violations to start
# from. flow/rpc.mk runs this stage in place of the stock stage.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
source $::env(PRE_GLOBAL_ROUTE_TCL)
pin_access
# The router writes its final congestion report only where overflow is
# left. The antenna repair routes its nets again incrementally, and that
# stops on any overflow (GRT-0232 in rpc-27, with 291 left beside bank 4), so
# with overflow left the antennas are left to the routed repair.
set congestion_report $::env(REPORTS_DIR)/congestion.rpt
file delete -force $congestion_report
# The macros are open to the router above their obstructions
# (flow/common/grt_macros.tcl); the antenna repair below reuses its grid.
grt_with_open_macros {
  global_route -congestion_report_file $congestion_report {*}$::env(GLOBAL_ROUTE_ARGS)
}
set_propagated_clock [all_clocks]
if {[file exists $congestion_report] && [file size $congestion_report] > 0} {
  puts "global routing left overflow ($congestion_report): no antenna repair before detailed routing"
  write_guides $::env(RESULTS_DIR)/route.guide
} else {
  source $::env(POST_GLOBAL_ROUTE_TCL)
}
estimate_parasitics -global_routing
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
