# ANTENNA PASSES OF THE ROUTED ECO
# The second step of the routed ECO (flow/rpc.mk), in a process of its own:
# it loads the ECO's database (5_2_route_eco.odb, flow/dalyra_rpc/route_eco.tcl),
# runs the antenna passes of flow/common/route_antennas.tcl (antenna check,
# diodes by the global router's repair, detailed routing; at most 3 passes)
# and writes 5_2_route_eco_antennas.odb for the fix of the router's faults
# (flow/dalyra_rpc/route_fix.tcl).
#
# The routed repair's closing antenna passes are skipped at the top, since
# after its round they stopped on DRT-0352 (input route guides are
# congested, rpc-34), and so did these passes in the ECO's own process
# (rpc-39's first try), after a global routing that left 1 overflow. In a
# process of their own, on that global routing's guides, they ran through:
# in a study on the ECO's result for rpc-38, 3 passes took the antenna nets
# from 17 to 3 and the router from 574 violations to none each time, in 13
# minutes on 8 threads.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route_eco.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
source $::env(RPC_COMMON_DIR)/grt_macros.tcl
source $::env(RPC_COMMON_DIR)/route_antennas.tcl
source $::env(RPC_FLOW_DIR)/route_eco_settings.tcl

# The router's antenna repair names each diode it adds ANTENNA_<count>,
# from the count of diodes already there. After the ECO's edit step took
# diodes off (rpc-43: 5,344 left, numbered up to 5,563), that name was
# taken, the new diode was not made, and the repair stopped on a
# segmentation fault (RepairAntennas::setDiodeLoc in dbInst::getBBox). The
# diodes are numbered from 0 again first; where none was taken off, the
# names stay as they are.
proc eco_renumber_diodes {} {
  set diodes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^ANTENNA_(\d+)$} [$inst getName] match index]} {
      lappend diodes [list $index $inst]
    }
  }
  set diodes [lsort -integer -index 0 $diodes]
  set index 0
  set renamed 0
  foreach entry $diodes {
    if {[lindex $entry 0] != $index} {
      [lindex $entry 1] rename ANTENNA_renumbered_$index
      incr renamed
    }
    incr index
  }
  set index 0
  foreach entry $diodes {
    set inst [lindex $entry 1]
    if {[$inst getName] ne "ANTENNA_$index"} {
      $inst rename ANTENNA_$index
    }
    incr index
  }
  puts "routed ECO antenna passes: $renamed of [llength $diodes] diodes renumbered"
}
eco_renumber_diodes
route_repair_antennas

check_antennas -report_file $::env(REPORTS_DIR)/5_route_eco_antennas_left.log
if {![design_is_routed]} {
  error "routed ECO antenna passes: the design has unrouted nets"
}
report_design_area
orfs_write_db $::env(RESULTS_DIR)/5_2_route_eco_antennas.odb
