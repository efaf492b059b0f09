# THE LEVEL'S OWN EDITS IN THE ROUTED REPAIR
# flow/common/route_repair.tcl sources this file. The edits step and the
# database saved after it (5_2_route_edits.odb) depend on this file, on
# flow/common/route_antennas.tcl and route_settle.tcl, and on the level's
# ROUTE_REPAIR_ECO_TCL and legalization (flow/rpc.mk).

# A level's own edits on the routed database (ROUTE_REPAIR_ECO_TCL) come
# after the antenna passes and ahead of the repair rounds, with placement
# estimates: a net split after the extracted wires are read keeps the moved
# pins in its parasitic network, and the timer then gave them the old net's
# slew. The edited nets are routed again, with antenna passes on their new
# routes, and the database is saved, so that the first round extracts them
# and a change to the rounds alone starts here.
proc route_repair_eco {} {
  estimate_parasitics -placement
  set before [route_repair_snapshot]
  grt_with_open_macros {
    global_route -start_incremental
  }
  source $::env(ROUTE_REPAIR_ECO_TCL)
  set changed [route_repair_settle $before]
  puts "routed repair edits: [expr {[llength [[ord::get_db_block] getInsts]] - [dict size $before]}] cells added, $changed nets to route again"
  grt_with_open_macros {
    global_route -end_incremental
  }
  route_detailed
  route_repair_antennas
}
