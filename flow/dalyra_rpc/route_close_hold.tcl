# CLOSING ECO, SECOND STEP: HOLD IN SHIFT
# The closing ECO (flow/rpc.mk) edits the routed top after the fix of the
# router's faults (5_2_route_fixed.odb, flow/dalyra_rpc/route_fix.tcl). Its
# first pass (flow/dalyra_rpc/route_close.tcl, 5_2_route_closed1.odb) makes
# the clock edits; this step, in a process of its own, then repairs hold
# with the shift mode's SDC
# (flow/sdc/dalyra_rpc_shift.sdc): every other repair of the flow reads the
# flow's SDC, which times the AXI inputs on axi_clk. In signoff-rpc-13
# (rpc-53) seven s_axi_wdata inputs into req_wdata missed hold in shift by up
# to 0.294 ns at ss, and scan_in[0] into u_writer.guard_dealt_line[0] by
# 0.061 ns at tt in func. In a study on rpc-53's routed database with its
# extraction, this SDC gave the same paths (-0.292 ns at ss). It comes after
# the first pass, whose edits (and slew repair, with CLOSE_DESIGN_MARGIN
# set) speed up paths, and before the pass that repairs setup and hold in
# func on its result.
#
# The database CLOSE_IN is extracted in a process of its own
# (flow/common/route_extract.tcl, eco_extract of route_eco_lib.tcl); the SDC
# is read after the SPEF, since its port delays are taken from the mean
# clock arrival, which the wires change. The hold cells are legalized
# (ROUTE_REPAIR_LEGALIZE_TCL), the nets that they touch lose their wires,
# and the database goes on to the next pass of flow/dalyra_rpc/route_close.tcl
# as 5_2_route_close_hold.odb, with its guides, for that pass's repairs and
# routing. The nets of the first pass's router's last report go with them.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set ::env(ROUTE_ECO_IN) $::env(CLOSE_IN)
read_db $::env(RESULTS_DIR)/$::env(ROUTE_ECO_IN)
source $::env(LAYER_PARASITICS_FILE)

set ::route_repair_dir $::env(RPC_COMMON_DIR)
source $::env(RPC_COMMON_DIR)/grt_macros.tcl
source $::env(RPC_COMMON_DIR)/route_settle.tcl
source $::env(RPC_COMMON_DIR)/route_guides.tcl
source $::env(RPC_FLOW_DIR)/route_eco_lib.tcl
source $::env(RPC_FLOW_DIR)/route_close_lib.tcl

eco_extract
eco_parasitics
set ::clock_tree_built 1
read_sdc [file normalize $::env(RPC_FLOW_DIR)/../sdc/dalyra_rpc_shift.sdc]
set_propagated_clock [all_clocks]
eco_figures "shift, routed input"

set before [route_repair_snapshot]
set guides [route_guides_hide]
set_dont_use $::env(DONT_USE_CELLS)
repair_timing -hold -hold_margin $::env(ROUTE_REPAIR_HOLD_MARGIN)
eco_figures "shift, hold repaired on estimates"
# The nets that the router's last report of the pass before names (its
# violations at the end of the pass's detailed routing) lose their wires and
# guides as well, for the next pass to route them again, globally with the
# macros as blocks and in detail, as the fix of the router's faults does.
set faulty [eco_faulty_nets $::env(REPORTS_DIR)/[file rootname $::env(CLOSE_IN)]_drc.rpt]
puts "closing ECO, shift hold: [llength $faulty] nets in the router's report of [file rootname $::env(CLOSE_IN)]"
foreach net $faulty {
  $net clearGuides
}
set changed [route_repair_settle $before $faulty]
puts "closing ECO, shift hold: [expr {[llength [[ord::get_db_block] getInsts]] - [dict size $before]}] cells added, $changed nets to route again"
route_guides_restore $guides
orfs_write_db $::env(RESULTS_DIR)/5_2_route_close_hold.odb
