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
proc grt_stage_counts {step} {
  estimate_parasitics -global_routing
  puts "global routing stage, $step: setup [format %.3f [expr {[sta::worst_slack_cmd max] * 1e9}]] ns,\
    [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance pins over their limits"
}
if {[file exists $congestion_report] && [file size $congestion_report] > 0} {
  puts "global routing left overflow ($congestion_report): no antenna repair before detailed routing"
} else {
  # SLEW AND CAPACITANCE ON GLOBAL ROUTES (GRT_REPAIR_DESIGN)
  # The repairs before routing see Steiner estimates, and the routes across
  # the bank columns run far round them: on rpc-36's global routing 5,255
  # pins were over a slew limit and 292 over a capacitance limit, and the
  # routed top kept about as many (6,353 and 396 before its routed repair).
  # Here the repair sees the global routes, and its buffers and resized
  # cells are legalized as the routed repair's are (flow/common/
  # route_settle.tcl: only new and resized cells move) and routed again
  # before the antenna repair, all ahead of detailed routing.
  if {[info exists ::env(GRT_REPAIR_DESIGN)] && $::env(GRT_REPAIR_DESIGN)} {
    set ::route_repair_dir $::env(RPC_COMMON_DIR)
    source $::env(RPC_COMMON_DIR)/route_settle.tcl
    grt_stage_counts "before repair"
    set before [route_repair_snapshot]
    set_dont_use $::env(DONT_USE_CELLS)
    repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
    grt_with_open_macros {
      global_route -start_incremental -allow_congestion
    }
    puts "global routing stage: [route_repair_settle $before] nets changed by the repair"
    grt_with_open_macros {
      global_route -end_incremental -allow_congestion -congestion_report_file $congestion_report
    }
    grt_stage_counts "after repair"
  }
  # Antennas, then a legalization with the diodes held where the antenna
  # repair put them (flow/dalyra_rpc/diode_legalize.tcl, the same as ahead of
  # detailed routing), whose moves are routed again here, so that detailed
  # routing starts from guides that meet every pin. Antenna nets that the
  # moves break get one more repair.
  for {set pass 0} {$pass < 2} {incr pass} {
    source $::env(POST_GLOBAL_ROUTE_TCL)
    grt_with_open_macros {
      global_route -start_incremental -allow_congestion
    }
    source $::env(RPC_FLOW_DIR)/diode_legalize.tcl
    grt_with_open_macros {
      global_route -end_incremental -allow_congestion -congestion_report_file $congestion_report
    }
    set left [check_antennas]
    puts "global routing stage: antenna pass [expr {$pass + 1}] leaves $left nets"
    if {$left == 0} break
  }
  grt_stage_counts "final"
}
write_guides $::env(RESULTS_DIR)/route.guide
estimate_parasitics -global_routing
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
