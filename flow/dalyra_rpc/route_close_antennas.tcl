# CLOSING ECO, THIRD STEP: ANTENNA PASSES
# Loads the closing ECO's routed database (5_2_route_closed<N>.odb of its
# last pass, flow/dalyra_rpc/route_close.tcl), runs the antenna passes of
# flow/common/route_antennas.tcl (antenna check, diodes by the global
# router's repair, detailed routing; at most 3 passes) in a process of their
# own, as the routed ECO does (flow/dalyra_rpc/route_eco_antennas.tcl), and
# writes 5_2_route.odb for the final stage. In the closing step's own
# process the first pass stopped on DRT-0352 (input route guides are
# congested) after the repair had found 12 antenna violations.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(CLOSE_IN) 5_1_grt.sdc
set_propagated_clock [all_clocks]
source $::env(RPC_COMMON_DIR)/grt_macros.tcl
source $::env(RPC_COMMON_DIR)/route_antennas.tcl
set ::env(ROUTE_ECO_DRC_OUT) 5_route_close_antennas_drc.rpt
source $::env(RPC_FLOW_DIR)/route_eco_settings.tcl

route_repair_antennas
check_antennas -report_file $::env(REPORTS_DIR)/5_route_close_antennas_left.log
if {![design_is_routed]} {
  error "closing ECO antenna passes: the design has unrouted nets"
}
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
