# EDIT STEP OF THE ROUTED ECO
# Runs ahead of the ECO pass RPC_ECO_EDIT_PASS (flow/rpc.mk), in a process
# of its own: it loads ROUTE_ECO_IN, extracts it, and on that extraction
# - takes the antenna diodes off every signal net with a pin over its slew
#   or capacitance limit at ss and every net that breaks an antenna rule
#   (eco_electrical_nets, eco_antenna_nets and eco_strip_nets,
#   flow/dalyra_rpc/route_eco_lib.tcl); the pass routes them again, and
#   the antenna passes after the ECO give them the diodes that their new
#   routes need, and
# - makes the clock edits of flow/dalyra_rpc/clock_eco.tcl (port registers
#   moved to leaves near the mean arrival, clock buffers for the loads of
#   slow leaves),
# legalizes the new clock buffers (clock_eco_legalize), takes the wires off
# the clock nets that the edits touch and writes ROUTE_ECO_EDITED, with the
# names of the stripped nets beside it (.stripped). The pass
# (flow/dalyra_rpc/route_eco.tcl with ROUTE_ECO_EDITS) then loads that
# database, extracts it (the stripped nets with their old wires, the clock
# nets without wires estimated from placement), repairs slew and
# capacitance with repair_design, takes the wires off the stripped nets,
# repairs setup and hold and routes what changed.
#
# The edits come in a process of their own so that the pass extracts the
# edited database: its parasitics then name no removed diode and no moved
# clock pin, where an edit made on the extraction that was read in left
# those in the timer's parasitic networks (STA-1650 warnings for each
# removed diode, and the old net's slew at moved pins, as the routed
# repair's edits found; flow/common/route_edits.tcl).
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ROUTE_ECO_IN) 5_1_grt.sdc
set_propagated_clock [all_clocks]

set ::route_repair_dir $::env(RPC_COMMON_DIR)
source $::env(RPC_COMMON_DIR)/grt_macros.tcl
source $::env(RPC_FLOW_DIR)/route_eco_lib.tcl
source $::env(RPC_FLOW_DIR)/clock_eco.tcl

eco_extract
eco_parasitics
# As in the passes, axi_clk's hold is left to sign-off here.
if {[info exists ::env(ROUTE_REPAIR_HOLD_SKIP_CLOCKS)]} {
  set_false_path -hold -to [get_clocks $::env(ROUTE_REPAIR_HOLD_SKIP_CLOCKS)]
}
eco_figures "input"
puts "routed ECO edits: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance pins over their limits"

# ROUTE_ECO_EDIT_NETS names the kinds of nets that lose their diodes:
# electrical (over a slew or capacitance limit), antenna (over an antenna
# rule), or both.
set electrical {}
if {"electrical" in $::env(ROUTE_ECO_EDIT_NETS)} {
  set electrical [eco_electrical_nets]
}
set antenna {}
if {"antenna" in $::env(ROUTE_ECO_EDIT_NETS)} {
  set antenna [eco_antenna_nets $::env(REPORTS_DIR)/5_route_eco_edits_antennas.log]
}
puts "routed ECO edits: [llength $antenna] nets break an antenna rule"
foreach net $antenna {
  if {[lsearch -exact $electrical $net] < 0} {
    lappend electrical $net
  }
}
set clock_plan [clock_eco_plan]
set diodes [eco_strip_nets $electrical]
set names [lmap net $electrical { $net getName }]
set dangling [eco_remove_dangling {}]
puts "routed ECO edits: [llength $dangling] buffers that drive nothing once the diodes are off removed: $dangling"
set block [ord::get_db_block]
set electrical {}
foreach name [lsort -unique [concat $names $::eco_dangling_inputs]] {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    lappend electrical $net
  }
}
clock_eco_apply $clock_plan
puts "routed ECO edits: [llength $electrical] nets ($::env(ROUTE_ECO_EDIT_NETS)) lose $diodes diodes"
orfs_write_db $::env(RESULTS_DIR)/$::env(ROUTE_ECO_EDITED)
eco_write_stripped $electrical $::env(RESULTS_DIR)/[file rootname $::env(ROUTE_ECO_EDITED)].stripped
