# CLOSING ECO: PASSES OF DETOURED REPEATERS, CLOCKS, SLEW, SIZING AND HOLD
# In RPC_CLOSE_PASSES passes of a process each (flow/rpc.mk): a pass loads
# CLOSE_IN and writes CLOSE_OUT. The first pass loads the fix of the
# router's faults (5_2_route_fixed.odb) and also makes the clock edits
# (CLOSE_CLOCK_EDITS); the shift mode's hold repair
# (flow/dalyra_rpc/route_close_hold.tcl, 5_2_route_close_hold.odb) follows
# it, and the second pass loads that step's database. The last pass's
# database goes to the antenna passes
# (flow/dalyra_rpc/route_close_antennas.tcl). The timing is judged on the
# extraction of the pass's input (eco_extract, in a process of its own) for
# every net with wires, and on a lumped wire load for each net without
# wires (close_estimated_loads in flow/dalyra_rpc/route_close_lib.tcl).
#
# SETUP. In signoff-rpc-13 (rpc-53) setup at ss missed by up to 2.138 ns on
# 7 endpoints. Five of them start at u_bank_5/port1_rdata[3] and [6]: the
# routed ECO's fourth pass buffered their nets on Steiner trees with the
# guides off, and legalization set the repeaters on either side of bank 5's
# SRAM (wire19105 130 um west of the register, wire19104 on the east side,
# then back west through two older repeaters), so that the read data
# crossed the bank twice. Here each run of buffers on a setup path under
# ROUTE_ECO_SETUP_MARGIN whose hops add up to more than CLOSE_DETOUR_RATIO
# times the direct way (plus CLOSE_DETOUR_SLACK um) is taken out, and
# CLOSE_REPEATER_CELL repeaters go on the direct way, one every
# CLOSE_REPEATER_SPACING um, on the side of the L that keeps out of the
# blocks. In the study on rpc-53's database this found 3 runs and took
# setup at ss from -2.117 ns to -0.098 ns. The endpoints left under
# CLOSE_SIZE_MARGIN are repaired by sizing alone (repair_timing without
# buffering), which changes no net's topology. A second pass sees the first
# pass's nets routed and extracted: in rpc-54 (one pass) the resized
# wire19108's input net was routed far round (close_guide_detours) and a
# run that the first pass had left above the margin fell to -0.919 ns.
#
# CLOCKS. The first pass moves the port registers that sign-off found
# late, gives one behind a clock gate a gate copy of its own, and upsizes
# the drivers of clock nets over the slew limit (close_clock_edits and
# close_clock_drivers in flow/dalyra_rpc/route_close_lib.tcl). It also
# takes the fence membership off a cell that stands in another bank's fence
# (close_fence_strays), for the legalization to move it out.
#
# SLEW AND CAPACITANCE. signoff-rpc-15 (rpc-55) counted 4,433 slew and 281
# capacitance pins over their limits at ss, on about 1,400 nets: long
# repeater nets with antenna diodes, nets round the banks, and the SRAMs'
# data outputs (27.56 fF allowed). With CLOSE_DESIGN_MARGIN set, every pass
# runs repair_design with that margin (percent) on the extraction, the nets
# that it changes estimated from placement, before the sizing and the hold
# repair. It is not set (flow/dalyra_rpc/config.mk): in rpc-56 (margin 30)
# the first pass put in 2,485 buffers and resized 2,509 cells in 13 s, and
# left 276 slew and 1 capacitance pins on its estimates, but 9,700 nets
# were then routed again; the global routing left 2,186 overflow in the
# channels of the bank column, 389 nets went far round and were routed
# again with the macros open, and the detailed router, at 179 violations
# before that, was at 346 to 673 after 17 further rounds (shorts against
# bank 4's SRAM) when the run was stopped.
#
# HOLD. Repaired with the flow's SDC as in the routed ECO, with axi_clk's
# checks left to sign-off (ROUTE_REPAIR_HOLD_SKIP_CLOCKS).
#
# ROUTING. The changed nets lose their wires and are routed globally with
# the macros as whole blocks, as the fix of the router's faults does
# (flow/dalyra_rpc/route_fix.tcl): with the macros open, the ECO's guides
# climbed over the SRAMs' pin rows (rpc-52). Then detailed routing; the
# nets whose guides went far round their pins (close_guide_detours) lose
# their wires and guides, are routed globally with the macros open, and in
# detail once more. The
# antenna passes run in a process of their own: in this one, after the
# router's antenna repair, the detailed router stopped on DRT-0352 (input
# route guides are congested), as in the routed repair (rpc-34).
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(CLOSE_IN) 5_1_grt.sdc
set_propagated_clock [all_clocks]

set ::route_repair_dir $::env(RPC_COMMON_DIR)
source $::env(RPC_COMMON_DIR)/grt_macros.tcl
source $::env(RPC_COMMON_DIR)/route_settle.tcl
source $::env(RPC_COMMON_DIR)/route_antennas.tcl
source $::env(RPC_COMMON_DIR)/route_guides.tcl
set ::env(ROUTE_ECO_DRC_OUT) [file rootname $::env(CLOSE_OUT)]_drc.rpt
set ::env(ROUTE_ECO_IN) $::env(CLOSE_IN)
source $::env(RPC_FLOW_DIR)/route_eco_settings.tcl
source $::env(RPC_FLOW_DIR)/route_eco_lib.tcl
source $::env(RPC_FLOW_DIR)/route_close_lib.tcl
source $::env(RPC_FLOW_DIR)/clock_eco.tcl
set block [ord::get_db_block]

# The extraction of the pass's input (RESULTS_DIR/eco_extract) stands for
# every net with wires.
proc close_parasitics {} {
  set ::eco_estimated [eco_unrouted_nets]
  file delete {*}[glob -nocomplain $::env(RESULTS_DIR)/eco_extract/*.spef.eco]
  eco_parasitics
  close_estimated_loads $::eco_estimated
}
eco_extract
close_parasitics
set skipped [get_clocks $::env(ROUTE_REPAIR_HOLD_SKIP_CLOCKS)]
set_false_path -hold -to $skipped
eco_figures "input"

set before [route_repair_snapshot]
set guides [route_guides_hide]
set_dont_use $::env(DONT_USE_CELLS)

# DETOURS
sta::redirect_string_begin
report_checks -path_delay max -corner slow -slack_max $::env(ROUTE_ECO_SETUP_MARGIN) -group_path_count 200 \
  -endpoint_path_count 1 -format full
set report [sta::redirect_string_end]
set paths [close_report_paths $report]
set runs [close_detour_runs $paths]
puts "closing ECO: [llength $paths] setup paths under [expr {$::env(ROUTE_ECO_SETUP_MARGIN)}] ns, [llength $runs] detoured runs"
set pairs [close_fix_runs $runs]
close_fill_diode_names
close_parasitics
close_add_repeaters $pairs
close_parasitics
eco_figures "detours taken out"

# CLOCKS (the first pass)
set clock_nets {}
if {[info exists ::env(CLOSE_CLOCK_EDITS)] && $::env(CLOSE_CLOCK_EDITS)} {
  set clock_nets [close_clock_edits]
  close_clock_drivers
  close_fence_strays
  close_parasitics
  eco_figures "clock edits made"
}

# SLEW AND CAPACITANCE (only with CLOSE_DESIGN_MARGIN set)
puts "closing ECO: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance pins over their limits"
if {[info exists ::env(CLOSE_DESIGN_MARGIN)] && $::env(CLOSE_DESIGN_MARGIN) ne ""} {
  repair_design -slew_margin $::env(CLOSE_DESIGN_MARGIN) -cap_margin $::env(CLOSE_DESIGN_MARGIN)
  puts "closing ECO: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance pins over their limits after repair_design"
  eco_figures "slew and capacitance repaired"
}

# SIZING AND HOLD
repair_timing -setup -setup_margin $::env(CLOSE_SIZE_MARGIN) -skip_buffering -skip_gate_cloning \
  -skip_buffer_removal -skip_pin_swap
eco_figures "sized"
repair_timing -hold -hold_margin $::env(ROUTE_REPAIR_HOLD_MARGIN)
eco_figures "hold repaired"
unset_path_exceptions -hold -to $skipped
report_checks -path_delay max -corner slow -slack_max 0.0 -group_path_count 20 -endpoint_path_count 1 -format end
report_checks -path_delay min -corner fast -slack_max 0.0 -group_path_count 20 -endpoint_path_count 1 -format end

if {[info exists ::env(CLOSE_DRY_RUN)]} {
  puts "closing ECO: dry run, stopped before legalization"
  return
}
set changed [route_repair_settle $before [lmap name $clock_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  set net
}]]
puts "closing ECO: [expr {[llength [$block getInsts]] - [dict size $before]}] cells added, $changed nets to route again"
route_guides_restore $guides

# ROUTING
set unrouted [eco_unrouted_nets]
if {[llength $unrouted] == 0} {
  puts "closing ECO: no net to route again"
  orfs_write_db $::env(RESULTS_DIR)/$::env(CLOSE_OUT)
  return
}
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_close.rpt {*}$::env(GLOBAL_ROUTE_ARGS)
set unguided 0
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1
      && [llength [$net getGuides]] == 0} {
    incr unguided
  }
}
if {$unguided > 0} {
  error "closing ECO: $unguided nets without wires have no guides after global routing"
}
route_detailed
# Nets that the global routing took far round: routed again with the macros
# open, the rest as routed.
set detoured [close_guide_detours $unrouted]
puts "closing ECO: [llength $detoured] of [llength $unrouted] nets routed again globally far round their pins"
if {[llength $detoured] > 0} {
  foreach net $detoured {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    $net clearGuides
  }
  grt_with_open_macros {
    global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_close_open.rpt {*}$::env(GLOBAL_ROUTE_ARGS)
  }
  close_guide_detours [lmap net $detoured { $net getName }]
  route_detailed
}
if {![design_is_routed]} {
  error "closing ECO: the design has unrouted nets"
}
orfs_write_db $::env(RESULTS_DIR)/$::env(CLOSE_OUT)
