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
# Diodes beside every gate that a partition drives and beside every
# partition input pin (flow/dalyra_rpc/block_diodes.tcl), legalized with
# every other cell held, ahead of the first routing.
set ::route_repair_dir $::env(RPC_COMMON_DIR)
source $::env(RPC_COMMON_DIR)/route_settle.tcl
source $::env(RPC_FLOW_DIR)/block_diodes.tcl
set before [route_repair_snapshot]
place_block_diodes [block_diode_sites]
route_repair_settle $before
puts "partition edge diodes: [llength [block_diode_sites]] sites left without a diode after legalization"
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
  #
  # With parasitics from global routing, OpenROAD 26Q2 routes a net again
  # for every repeater that the repair makes (updateDirtyRoutes, with an
  # overflow count over the whole grid each time): on rpc-44 the repair had
  # not reached its first thousand of 38,051 drivers after 50 minutes. The
  # repair therefore reads the global routes' estimates back as SPEF and
  # estimates from placement only the nets that it makes or changes.
  # Each of GRT_REPAIR_DESIGN passes repairs on the global routes of the
  # last: on rpc-44's global routing one pass took the pins over their limits
  # from 2,639 and 290 to 1,002 and 214, the new nets having been judged on
  # placement estimates; a second pass found no room for its buffers in bank
  # 5's fence (flow/dalyra_rpc/config.mk).
  set repair_passes [expr {[info exists ::env(GRT_REPAIR_DESIGN)] ? $::env(GRT_REPAIR_DESIGN) : 0}]
  if {$repair_passes > 0} {
    set ::route_repair_dir $::env(RPC_COMMON_DIR)
    source $::env(RPC_COMMON_DIR)/route_settle.tcl
    set_dont_use $::env(DONT_USE_CELLS)
    grt_stage_counts "before repair"
  }
  for {set repair 1} {$repair <= $repair_passes} {incr repair} {
    set spef_dir $::env(RESULTS_DIR)/grt_parasitics
    file delete -force $spef_dir
    file mkdir $spef_dir
    estimate_parasitics -global_routing -spef_file $spef_dir/5_1_grt.spef
    set spefs [lsort [glob -nocomplain $spef_dir/*.spef]]
    estimate_parasitics -placement
    foreach corner {slow fast} {
      set spef [lsearch -inline -glob $spefs "*_$corner.spef"]
      if {$spef eq ""} {
        error "global routing stage: no SPEF of corner $corner among $spefs"
      }
      read_spef -corner $corner $spef
    }
    # The incremental routing starts ahead of the repair, so that the router
    # knows the nets that the repair makes when the legalization moves their
    # cells (where it started after the repair, as with parasitics from
    # global routing, the first move stopped on a segmentation fault in
    # GlobalRouter::addDirtyNet).
    set before [route_repair_snapshot]
    grt_with_open_macros {
      global_route -start_incremental -allow_congestion
    }
    repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
    puts "global routing stage: [route_repair_settle $before] nets changed by repair pass $repair"
    grt_with_open_macros {
      global_route -end_incremental -allow_congestion -congestion_report_file $congestion_report
    }
    grt_stage_counts "after repair pass $repair"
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
