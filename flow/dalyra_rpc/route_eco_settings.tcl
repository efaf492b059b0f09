# SETTINGS OF THE ROUTED ECO
# Sourced by flow/dalyra_rpc/route_eco.tcl and route_eco_antennas.tcl after
# the database is loaded, before any routing command of their process.

source $::env(RPC_FLOW_DIR)/grt_layers.tcl

# The detailed router's arguments are those of the stock stage
# (scripts/detail_route.tcl of the flow), with a report of the ECO's own:
# ROUTE_ECO_DRC_OUT in an ECO pass, 5_route_eco_antennas_drc.rpt in the
# antenna passes.
set additional_args ""
append_env_var additional_args dbProcessNode -db_process_node 1
append_env_var additional_args OR_SEED -or_seed 1
append_env_var additional_args OR_K -or_k 1
append_env_var additional_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var additional_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var additional_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var additional_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var additional_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
append additional_args " -verbose 1"
set drc_report [expr {[info exists ::env(ROUTE_ECO_DRC_OUT)] ? $::env(ROUTE_ECO_DRC_OUT) : "5_route_eco_antennas_drc.rpt"}]
set ::all_args [concat [list -output_drc $::env(REPORTS_DIR)/$drc_report \
  -output_maze $::env(RESULTS_DIR)/maze_eco.log] $additional_args {-drc_report_iter_step 5}]
