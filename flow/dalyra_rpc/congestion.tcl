# Global routing on the placed design, for a look at congestion before the
# clock tree. The router stops after a few rounds of rip-up, so the overflow
# is a comparison between floorplans rather than a forecast.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(RPC_STAGE).odb $::env(RPC_STAGE).sdc
source $::env(FASTROUTE_TCL)
source $::env(RPC_COMMON_DIR)/grt_macros.tcl
grt_with_open_macros {
global_route -congestion_iterations 15 -allow_congestion -verbose \
  -congestion_report_file $::env(REPORTS_DIR)/$::env(RPC_STAGE)_congestion.rpt
}
