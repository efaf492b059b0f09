# ROUTER FAULTS LEFT BY THE ROUTED ECO
# The last step of the routed ECO (flow/rpc.mk), in a process of its own: it
# loads the database of the ECO's antenna passes (5_2_route_eco_antennas.odb,
# flow/dalyra_rpc/route_eco_antennas.tcl), takes the wires and guides off
# every signal and clock net that the router's last report of those passes
# names, routes them globally with the macros as whole blocks, routes them
# in detail and writes 5_2_route_fixed.odb for the closing ECO
# (flow/dalyra_rpc/route_close_hold.tcl and route_close.tcl). Where the report
# names no net, the database is written as it is.
#
# In rpc-52 the antenna passes ended with 34 violations, all on
# u_bank_3/net19625: a hold cell of the ECO's last pass (hold19630) stood in
# the channel 2.4 um below bank 3's SRAM, and its net to a register west of
# the SRAM had guides from the global routing with the macros open
# (GRT_OPEN_MACROS), which climb to met5 over the SRAM through the gcells of
# its pin row. The router shorted it against the SRAM's address pins
# (u_bank_3/net345 on addr1[8], sram_addr1[7]), the SRAM's obstructions and
# VDD through 24 rounds. With the macros as blocks the guides stay in the
# channels round the SRAM.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route_eco_antennas.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
source $::env(RPC_COMMON_DIR)/grt_macros.tcl
source $::env(RPC_COMMON_DIR)/route_antennas.tcl
set ::env(ROUTE_ECO_DRC_OUT) 5_route_fix_drc.rpt
source $::env(RPC_FLOW_DIR)/route_eco_settings.tcl
source $::env(RPC_FLOW_DIR)/route_eco_lib.tcl

set block [ord::get_db_block]
set nets [eco_faulty_nets $::env(REPORTS_DIR)/5_route_eco_antennas_drc.rpt]
puts "route fix: [llength $nets] nets in the router's report: [lmap net $nets { $net getName }]"
if {[llength $nets] > 0} {
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    $net clearGuides
  }
  # The global router routes the nets without wires only, and takes the
  # wires of the others as blockages; here it is not opened over the macros.
  global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_fix.rpt {*}$::env(GLOBAL_ROUTE_ARGS)
  foreach net $nets {
    set layers {}
    foreach guide [$net getGuides] {
      dict incr layers [[$guide getLayer] getName]
    }
    if {[dict size $layers] == 0} {
      error "route fix: [$net getName] has no guides after global routing"
    }
    puts "route fix: [$net getName] guides by layer: $layers"
  }
  route_detailed
}
check_antennas -report_file $::env(REPORTS_DIR)/5_route_fix_antennas_left.log
if {![design_is_routed]} {
  error "route fix: the design has unrouted nets"
}
orfs_write_db $::env(RESULTS_DIR)/5_2_route_fixed.odb
