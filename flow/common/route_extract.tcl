# EXTRACTION FOR THE ROUTED REPAIR, IN A PROCESS OF ITS OWN
# flow/common/route_repair.tcl runs this script with ROUTE_EXTRACT_DB naming
# the database that it has just written, when ROUTE_REPAIR_EXTRACT_APART is
# set: the detailed router misread wires after an extraction in its own
# process (DRT-1010, rpc-31). It writes one SPEF file a corner with the
# kit's rules; the repair reads them.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ROUTE_EXTRACT_DB) 5_1_grt.sdc
set rules_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
foreach {corner rules} {slow max fast min} {
  extract_parasitics -ext_model_file $rules_dir/rules.openrcx.sky130A.$rules.calibre
  write_spef $::env(RESULTS_DIR)/5_2_route_$corner.spef
}
