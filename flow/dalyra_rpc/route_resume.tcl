# ROUTED REPAIR, RESUMED
# The detailed routing stage saves its routed database before the routed
# repair (flow/common/route_repair.tcl), again after the repair's antenna
# passes, and again after the level's own edits. When only a later step
# changes, flow/rpc.mk runs this script in place of the stock stage: it loads
# the latest of those databases that is still valid (flow/rpc.mk removes
# the others) and runs the repair from the step after it, so that the top is
# not routed again from its guides (about 90 minutes in rpc-29). The
# detailed router's arguments are those of the stock stage
# (scripts/detail_route.tcl of the flow).
source $::env(SCRIPTS_DIR)/load.tcl
set ::route_repair_start antennas
set start_db 5_2_route_unrepaired.odb
set newest [file mtime $::env(RESULTS_DIR)/$start_db]
foreach {step db} {edits 5_2_route_antennas.odb rounds 5_2_route_edits.odb} {
  set path $::env(RESULTS_DIR)/$db
  if {[file exists $path] && [file mtime $path] >= $newest} {
    set ::route_repair_start $step
    set start_db $db
    set newest [file mtime $path]
  }
}
load_design $start_db 5_1_grt.sdc
puts "routed repair resumed at its [set ::route_repair_start] step"
erase_non_stage_variables route
set_propagated_clock [all_clocks]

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
set all_args [concat [list -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/maze.log] $additional_args {-drc_report_iter_step 5}]

source $::env(POST_DETAIL_ROUTE_TCL)

check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas.log
if {![design_is_routed]} {
  error "Design has unrouted nets."
}
report_design_area
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
