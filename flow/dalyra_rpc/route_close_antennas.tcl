# CLOSING ECO, LAST STEP: ANTENNA PASSES
# Loads CLOSE_IN, runs the antenna passes of flow/common/route_antennas.tcl
# (antenna check, diodes by the global router's repair, detailed routing;
# at most 3 passes) in a process of its own, as the routed ECO does
# (flow/dalyra_rpc/route_eco_antennas.tcl), and writes CLOSE_OUT. In the
# closing passes' own process the first antenna pass stopped on DRT-0352
# (input route guides are congested) after the repair had found 12 antenna
# violations.
#
# The step runs twice (flow/rpc.mk). The router's repair adds no diode to a
# net that has one (GRT-0243), and in rpc-55 three nets into partition pins
# still broke the met4 side area rule after the passes, each with a diode
# too few. With CLOSE_ANTENNA_STRIP set (the first run), the nets still
# over a rule after the passes lose their diodes and their wires and are
# routed again, globally with the macros as blocks and in detail; the
# second run's passes then give them diodes afresh. A macro input pin (a
# partition's or an SRAM's) still over a rule first gets a buffer beside it
# (close_pin_buffers in flow/dalyra_rpc/route_close_lib.tcl). The nets that the router's last
# report of the first run names are routed again with them.
# The second run writes
# 5_2_route.odb for the final stage. A global routing and the antenna
# repair are not run in one process, for DRT-0352 again.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(CLOSE_IN) 5_1_grt.sdc
set_propagated_clock [all_clocks]
source $::env(RPC_COMMON_DIR)/grt_macros.tcl
source $::env(RPC_COMMON_DIR)/route_antennas.tcl
set ::env(ROUTE_ECO_DRC_OUT) [file rootname $::env(CLOSE_OUT)]_drc.rpt
source $::env(RPC_FLOW_DIR)/route_eco_settings.tcl
source $::env(RPC_FLOW_DIR)/route_eco_lib.tcl
source $::env(RPC_FLOW_DIR)/route_close_lib.tcl
source $::env(RPC_FLOW_DIR)/clock_eco.tcl
source $::env(RPC_FLOW_DIR)/block_diodes.tcl

# The router's report of this run, or of the pass before where this run
# routes nothing (none where that pass routed nothing either).
set drc $::env(REPORTS_DIR)/$::env(ROUTE_ECO_DRC_OUT)
file delete -force $drc
route_repair_antennas
if {![file exists $drc]} {
  set drc $::env(REPORTS_DIR)/[file rootname $::env(CLOSE_IN)]_drc.rpt
}
set report $::env(REPORTS_DIR)/[file rootname $::env(CLOSE_OUT)]_antennas_left.log
set left [eco_antenna_nets $report]
puts "closing ECO antenna passes: [llength $left] nets break an antenna rule: [lmap net $left { $net getName }]"
if {[info exists ::env(CLOSE_ANTENNA_STRIP)] && $::env(CLOSE_ANTENNA_STRIP)} {
  # The nets of the router's last report go again as well.
  set faulty [expr {[file exists $drc] ? [eco_faulty_nets $drc] : {}}]
  puts "closing ECO antenna passes: [llength $faulty] nets in the router's last report: [lmap net $faulty { $net getName }]"
  set diodes 0
  foreach net $left {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[close_is_diode $inst]} {
        lappend ::close_removed_diodes [$inst getName]
        odb::dbInst_destroy $inst
        incr diodes
      }
    }
  }
  # Macro input pins still over a rule get a buffer beside them
  # (close_pin_buffers); the buffers' nets are routed with the others.
  set pin_buffers [close_pin_buffers [close_macro_pin_violations $report]]
  foreach inst $pin_buffers {
    lappend left [[$inst findITerm X] getNet]
  }
  # Gates that the ECOs put on partition nets, and nets stripped above, get
  # their partition edge diodes (flow/dalyra_rpc/block_diodes.tcl).
  set edge_diodes [place_block_diodes [block_diode_sites]]
  if {[llength $edge_diodes] > 0} {
    global_connect
    clock_eco_legalize $edge_diodes
  }
  foreach inst $edge_diodes {
    set net [[$inst findITerm DIODE] getNet]
    if {[lsearch -exact $left $net] < 0} {
      lappend left $net
    }
  }
  foreach net [concat $left $faulty] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    $net clearGuides
  }
  if {[llength $left] + [llength $faulty] > 0} {
    close_fill_diode_names
    puts "closing ECO antenna passes: $diodes diodes taken off, [llength $pin_buffers] macro pin buffers and [llength $edge_diodes] partition edge diodes put in; [llength $left] nets and the report's are routed again"
    # The detailed router's copy of the design still holds the removed
    # diodes (DRT-0297 on writing the routes back, in a study on rpc-55's
    # final database); pin_access reads the design afresh.
    pin_access
    global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_close_antennas.rpt {*}$::env(GLOBAL_ROUTE_ARGS)
    route_detailed
  }
}
puts "closing ECO antenna passes: [llength [block_diode_sites]] partition edge sites without a diode"
if {![design_is_routed]} {
  error "closing ECO antenna passes: the design has unrouted nets"
}
orfs_write_db $::env(RESULTS_DIR)/$::env(CLOSE_OUT)
