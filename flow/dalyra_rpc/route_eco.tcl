# ROUTED ECO OF THE TOP
# The last step of the top's routing (flow/rpc.mk), in passes of a process
# each. A pass loads ROUTE_ECO_IN (the first pass the repaired database,
# 5_2_route_repaired.odb, the routed repair's result), extracts it, edits
# it, routes the edits around the other wires and writes ROUTE_ECO_OUT; the
# router's report of its input is ROUTE_ECO_DRC_IN and of its own routing
# ROUTE_ECO_DRC_OUT. The last pass writes 5_2_route_eco.odb. The antenna
# passes follow in a process of their own
# (flow/dalyra_rpc/route_eco_antennas.tcl), which writes 5_2_route.odb for
# the final stage. The settings of both are in
# flow/dalyra_rpc/route_eco_settings.tcl.
#
# A second pass came with rpc-39: its one pass took setup at ss from
# -0.315 to -0.091 ns (signoff-rpc-9), the miss now on bank 5's read data
# (u_bank_5/port0_rdata[15]), whose path the pass had changed on estimates
# (+0.18 ns before the pass). The next pass sees those changes routed and
# extracted.
#
# One pass (RPC_ECO_EDIT_PASS in flow/rpc.mk) starts from the edit step's
# database (flow/dalyra_rpc/route_eco_edits.tcl: diodes off the nets over a
# slew or capacitance limit and the nets that break an antenna rule, clock
# edits of flow/dalyra_rpc/clock_eco.tcl), with ROUTE_ECO_EDITS set: there
# repair_design repairs the stripped nets with ROUTE_ECO_DESIGN_MARGIN
# percent of margin before the timing repairs, and the stripped nets are
# routed again. The procedures of both are in route_eco_lib.tcl.
#
# The global router routes only nets without wires, and takes the wires of
# the others as blockages. In a study on rpc-38's repaired database, its
# incremental mode in a new process rerouted no net, and the detailed router
# then met the ECO's new nets without guides and left shorts at their pins.
# So the edits come first, the wires of every net that they touch come off,
# and the level is routed globally as its global routing stage routes it
# (the layer settings of flow/dalyra_rpc/global_route.tcl and
# GLOBAL_ROUTE_ARGS), which routes those nets alone. The detailed router
# keeps the wires that it finds and routes the nets that have none.
#
# Two faults of rpc-38 that the routed repair could not remove (signoff-rpc-8):
#
# - Router and DRC: one met5 spacing between clkchain_19_net_1 and the VSS
#   strap just north of bank 7. The met5 straps run every 13.6 um across the
#   die, and the one above banks 6 and 7 starts 3.88 um above their edge. A
#   via from met4 to met5 in that gap needs its met4 landing clear of the
#   bank's met4 and its met5 landing 1.6 um from the strap, and no met5
#   track passes where both hold: in every routing of rpc-38 the router put
#   the net's via on the one track in the gap, 0.78 um from the strap, to
#   run on met5 over the bank. Clock nets get their guides on met3 and
#   met4 in this process, the nets that the router's report names lose
#   their wires, and the router routes them again from their new guides, so
#   that the clock net has no met5 guide and drops to met4 beside the bank.
#
# - Setup at ss: -0.315 ns on the core reset into u_probe_2, and two read
#   data endpoints at -0.066 and -0.018 ns. The reset path carries a hold
#   cell (hold17768, 0.43 ns at ss) whose fanout has 1.4 ns of hold slack at
#   ff; the earlier hold repair put it in for a path that the later edits
#   changed. A hold cell on a setup path at ss with less than
#   ROUTE_ECO_SETUP_MARGIN of slack is swapped for ROUTE_ECO_FAST_CELL where
#   the worst hold slack through it, less its own delay at ff, is at least
#   ROUTE_REPAIR_HOLD_MARGIN: hold then holds whatever the faster cell's
#   delay (eco_trim_hold_cells). Then setup is repaired to
#   ROUTE_ECO_SETUP_MARGIN and hold to ROUTE_REPAIR_HOLD_MARGIN. The margin
#   covers the change from estimated to routed wires on the repaired nets:
#   rpc-38's round ended at +0.007 ns on its estimates and at -0.315 ns once
#   routed.
#
# The timing here is judged with the input's extracted wires and placement
# estimates on the nets that the pass changes. The input is extracted in a
# process of its own (flow/common/route_extract.tcl in RESULTS_DIR/eco_extract),
# since the detailed router misread wires after an extraction in its own
# process (DRT-1010, flow/common/route_repair.tcl). The final stage and
# sign-off extract the result again.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ROUTE_ECO_IN) 5_1_grt.sdc
set_propagated_clock [all_clocks]

set ::route_repair_dir $::env(RPC_COMMON_DIR)
source $::env(RPC_COMMON_DIR)/grt_macros.tcl
source $::env(RPC_COMMON_DIR)/route_settle.tcl
source $::env(RPC_COMMON_DIR)/route_antennas.tcl
source $::env(RPC_COMMON_DIR)/route_guides.tcl

source $::env(RPC_FLOW_DIR)/route_eco_settings.tcl
source $::env(RPC_FLOW_DIR)/route_eco_lib.tcl
set ::eco_edits [info exists ::env(ROUTE_ECO_EDITS)]

set block [ord::get_db_block]

eco_extract
# In the pass after the edit step (flow/dalyra_rpc/route_eco_edits.tcl), the
# nets that it took the wires off are estimated from placement.
if {$::eco_edits} {
  set ::eco_estimated [eco_unrouted_nets]
  puts "routed ECO: [llength $::eco_estimated] nets without wires, estimated from placement"
}
eco_parasitics
# The hold checks of the clocks in ROUTE_REPAIR_HOLD_SKIP_CLOCKS are left
# to sign-off here as in the routed repair (flow/common/route_repair.tcl).
set skipped {}
if {[info exists ::env(ROUTE_REPAIR_HOLD_SKIP_CLOCKS)]} {
  set skipped [get_clocks $::env(ROUTE_REPAIR_HOLD_SKIP_CLOCKS)]
  set_false_path -hold -to $skipped
}
eco_figures "repaired database"

set faulty [eco_faulty_nets $::env(REPORTS_DIR)/$::env(ROUTE_ECO_DRC_IN)]
set reported $faulty
set before [route_repair_snapshot]
# The resizer's buffering reads the global router's routes when the
# database has guides: without the router's incremental mode open it
# stopped on a segmentation fault there (GlobalRouter::getPinGridPositions),
# and with it open, on routes read from the saved guides, it could not
# buffer (RSZ-0075, RSZ-0074; flow/common/route_guides.tcl). The guides
# are taken off for the edits and the repairs, and put back after them.
set guides [route_guides_hide]
set_dont_use $::env(DONT_USE_CELLS)
if {$::eco_edits} {
  # repair_design works on the stripped nets alone; every other signal net
  # is dont_touch while it runs. Over the whole top it did not finish on a
  # copy of rpc-41's routed database: after about 8,000 of its 40,000
  # drivers a repeater set off a relevelization of the timing graph that
  # recursed past the 8 MB stack (a segmentation fault after 8 minutes) and,
  # with an unlimited stack, had not ended after 12 minutes more. On the
  # stripped nets alone it took 7 seconds.
  set stripped [eco_stripped_nets $::env(RESULTS_DIR)/[file rootname $::env(ROUTE_ECO_IN)].stripped]
  set held [eco_hold_other_nets $stripped]
  repair_design -slew_margin $::env(ROUTE_ECO_DESIGN_MARGIN) -cap_margin $::env(ROUTE_ECO_DESIGN_MARGIN)
  foreach net $held {
    $net setDoNotTouch 0
  }
  puts "routed ECO: after repair_design [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance pins over"
  eco_figures "slew and capacitance repaired"
  # The nets that lost their diodes are routed again, repaired or not.
  set faulty [concat $faulty $stripped]
  # A later reading of the extraction (after a hold cell swap) leaves out
  # the nets that the repair split, as well as those without wires.
  set ::eco_estimated [lsort -unique [concat $::eco_estimated [lmap net $stripped { $net getName }] \
    [eco_new_cell_nets $before]]]
  file delete {*}[glob -nocomplain $::env(RESULTS_DIR)/eco_extract/*.spef.eco]
}
set swapped [eco_trim_hold_cells $::env(ROUTE_ECO_SETUP_MARGIN) $::env(ROUTE_REPAIR_HOLD_MARGIN)]
if {$swapped > 0} {
  eco_parasitics
}
eco_figures "hold cells swapped"
repair_timing -setup -setup_margin $::env(ROUTE_ECO_SETUP_MARGIN) -repair_tns 100 {*}$::env(ROUTE_REPAIR_SETUP_ARGS)
repair_timing -hold -hold_margin $::env(ROUTE_REPAIR_HOLD_MARGIN)
eco_figures "repaired on estimates"
if {[llength $skipped] > 0} {
  unset_path_exceptions -hold -to $skipped
}
if {$::eco_edits} {
  set dangling [eco_remove_dangling $before]
  puts "routed ECO: [llength $dangling] new cells that drive nothing removed: $dangling"
  foreach name [lsort -unique $::eco_dangling_inputs] {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      lappend faulty $net
    }
  }
}
set changed [route_repair_settle $before $faulty]
puts "routed ECO: [llength $reported] nets from the router's report, $swapped hold cells swapped, [expr {[llength [$block getInsts]] - [dict size $before]}] cells added, $changed nets to route again"
route_guides_restore $guides
route_guides_route -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt {*}$::env(GLOBAL_ROUTE_ARGS)
foreach net $reported {
  set layers {}
  foreach guide [$net getGuides] {
    dict incr layers [[$guide getLayer] getName]
  }
  puts "routed ECO: [$net getName] guides by layer: $layers"
}

route_detailed
check_antennas
if {![design_is_routed]} {
  error "routed ECO: the design has unrouted nets"
}
orfs_write_db $::env(RESULTS_DIR)/$::env(ROUTE_ECO_OUT)
