# ROUTED REPAIR
# The flow's repairs work on estimated wires, and the routed partition broke
# slew and capacitance limits once extracted. The routed block is extracted
# with the kit's rules for each corner, repaired against them, and the nets
# that the repair touched are routed again. The extractor does not annotate
# the timer, so each SPEF is read back. The route stage clears the flow's own
# settings, such as HOLD_SLACK_MARGIN, so this step has settings of its own.
# Routing the touched nets again moves their neighbours' wires too, and in
# probe-6 eleven pins that one round had left within limits ended over them
# at sign-off. The block is extracted again after each round, and a further
# round runs while pins stay over a limit, at most ROUTE_REPAIR_ROUNDS.
#
# Steps, and the database that each saves (a run that resumes from one,
# flow/dalyra_rpc/route_resume.tcl, sets ::route_repair_start to the next):
#   antennas  antenna passes (flow/common/route_antennas.tcl)  5_2_route_antennas.odb
#   edits     the level's own edits (ROUTE_REPAIR_ECO_TCL,
#             flow/common/route_edits.tcl) and antenna passes
#             on their routes                                   5_2_route_edits.odb
#   rounds    repair rounds, then the closing antenna passes
set block [ord::get_db_block]
set ::route_repair_dir [file dirname [info script]]
source [file join $::route_repair_dir grt_macros.tcl]
source [file join $::route_repair_dir detoured_nets.tcl]
source [file join $::route_repair_dir route_antennas.tcl]
source [file join $::route_repair_dir route_settle.tcl]
source [file join $::route_repair_dir route_edits.tcl]
source [file join $::route_repair_dir route_guides.tcl]

# The routed database is saved first, so a fault below costs no routing.
if {![info exists ::route_repair_start]} {
  set ::route_repair_start antennas
  orfs_write_db $::env(RESULTS_DIR)/5_2_route_unrepaired.odb
}

# Nets that the router or the antenna check left in fault are routed again
# in the next round, whether the repair touches them or not. The router's
# report names each net of a violation as net:NAME; the antenna check's
# report starts each net with "Net: NAME". In rpc-29r both kinds stayed
# through the closing antenna passes: 5 shorts on one SRAM output pin's
# net, and 3 nets whose diodes (GRT-0243: no second repair on a net with a
# diode) did not bring a long met1 run under the side-area ratio.
proc route_repair_unsettled_nets {} {
  set block [ord::get_db_block]
  set names {}
  set drc_report $::env(REPORTS_DIR)/5_route_drc.rpt
  if {[file exists $drc_report]} {
    set channel [open $drc_report]
    foreach line [split [read $channel] "\n"] {
      foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
        dict set names $name 1
      }
    }
    close $channel
  }
  set antenna_report $::env(REPORTS_DIR)/5_route_antennas_left.log
  check_antennas -report_file $antenna_report
  set channel [open $antenna_report]
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^Net: (\S+)} $line match name]} {
      dict set names $name 1
    }
  }
  close $channel
  set nets {}
  foreach name [dict keys $names] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [$block findNet [string map {\\ {}} $name]]
    }
    if {$net eq "NULL"} {
      error "routed repair: no net $name, named in the router's or the antenna check's report"
    }
    if {[$net getSigType] in {SIGNAL CLOCK}} {
      lappend nets $net
    }
  }
  return $nets
}

# The round's extraction runs in a process of its own at the top
# (ROUTE_REPAIR_EXTRACT_APART, flow/common/route_extract.tcl), from the
# database as it stands, and this process reads the SPEF files. After an
# extraction in the same process, the detailed router misread wires of the
# database loaded from disk: rpc-31's round stopped on DRT-1010 (80 wires on
# 76 nets read as diagonals, such as u_bank_0/net546 on met3 from 897.46,
# 238.34 to 900.22, 238.67 um, a segment that ends in an extended point), and
# with those nets' wires taken off, its first detailed routing round counted
# 689,870 violations. A study on the saved database showed the cause: one
# detailed routing round after loading it reads 6 violations, and after an
# extraction in the same process stops on the same DRT-1010.
proc route_repair_extract {} {
  set rules_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
  if {[info exists ::env(ROUTE_REPAIR_EXTRACT_APART)]} {
    write_db $::env(RESULTS_DIR)/5_2_route_round.odb
    set openroad [expr {[info exists ::env(OPENROAD_EXE)] ? $::env(OPENROAD_EXE) : "openroad"}]
    set ::env(ROUTE_EXTRACT_DB) 5_2_route_round.odb
    exec $openroad -exit -no_init -threads $::env(NUM_CORES) \
      [file join $::route_repair_dir route_extract.tcl] >@ stdout 2>@ stderr
    file delete $::env(RESULTS_DIR)/5_2_route_round.odb
  } else {
    foreach {corner rules} {slow max fast min} {
      extract_parasitics -ext_model_file $rules_dir/rules.openrcx.sky130A.$rules.calibre
      write_spef $::env(RESULTS_DIR)/5_2_route_$corner.spef
    }
  }
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/5_2_route_$corner.spef
  }
}

# ROUTE_REPAIR_REROUTE_ALL (the top): after the round's repairs the wires of
# every signal and clock net are taken off, and the level is routed again
# from a global routing of its own, with the settings of its global routing
# stage (ROUTE_REPAIR_GRT_TCL, ROUTE_REPAIR_GLOBAL_ROUTE_ARGS and, where no
# overflow is left, the antenna repair ROUTE_REPAIR_GRT_ANTENNA_TCL). In
# rpc-31 the detailed routing of the round's 7,189 changed nets around the
# wires of the rest started from 146,330 violations and was at 47,758 after
# 8 rounds, while the detailed routing of the whole top from its guides had
# started from 40,345 and ended at 11 in 24 rounds (rpc-29). The cells that
# the repair placed and the diodes of the earlier antenna passes are kept.
# The routed database is saved before the closing antenna passes
# (5_2_route_rerouted.odb).
proc route_repair_reroute_all {} {
  set block [ord::get_db_block]
  set count 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr count
    }
  }
  puts "routed repair: wires taken off $count nets; the level is routed again from a global routing"
  source $::env(ROUTE_REPAIR_GRT_TCL)
  pin_access
  set congestion_report $::env(REPORTS_DIR)/congestion_round.rpt
  file delete -force $congestion_report
  grt_with_open_macros {
    global_route -congestion_report_file $congestion_report {*}$::env(ROUTE_REPAIR_GLOBAL_ROUTE_ARGS)
  }
  if {[file exists $congestion_report] && [file size $congestion_report] > 0} {
    puts "routed repair: global routing left overflow ($congestion_report): no antenna repair before detailed routing"
  } else {
    source $::env(ROUTE_REPAIR_GRT_ANTENNA_TCL)
  }
  detailed_route {*}$::all_args
  orfs_write_db $::env(RESULTS_DIR)/5_2_route_rerouted.odb
}

proc route_repair_round {round} {
  set block [ord::get_db_block]
  # Nets that the repair creates or splits have no extracted wires. With
  # placement estimates as the fallback they get Steiner wires; without them
  # they counted none, and in probe-7 a buffer that the repair had added
  # drove 158.7 fF against a limit of 81.5 fF once routed.
  estimate_parasitics -placement
  route_repair_extract

  set unsettled [route_repair_unsettled_nets]
  set before [route_repair_snapshot]

  # With congestion allowed, the incremental global routing takes the
  # overflow that it finds beside the routed wires as it is, and
  # ROUTE_REPAIR_GRT_ITERATIONS bounds its rounds against overflow. Both go
  # to the start and to the end of the incremental mode, since each call of
  # global_route sets them anew. In rpc-31 the incremental routing of the
  # round's 7,189 changed nets spent over an hour on one thread in the
  # maze rounds with the default 50; with 3 rounds and without
  # -allow_congestion at the end it stopped on GRT-0232 (congestion too
  # high) after 8 minutes.
  set grt_args [list -allow_congestion]
  if {[info exists ::env(ROUTE_REPAIR_GRT_ITERATIONS)]} {
    lappend grt_args -congestion_iterations $::env(ROUTE_REPAIR_GRT_ITERATIONS)
  }
  set reroute_all [info exists ::env(ROUTE_REPAIR_REROUTE_ALL)]
  # ROUTE_REPAIR_HIDE_GUIDES (the top): the repair runs with the guides taken
  # off (flow/common/route_guides.tcl), and the changed nets get theirs from
  # a global routing of the level after it.
  set hide [info exists ::env(ROUTE_REPAIR_HIDE_GUIDES)]
  if {$hide} {
    set guides [route_guides_hide]
  } elseif {!$reroute_all} {
    grt_with_open_macros {
      global_route -start_incremental {*}$grt_args
    }
  }
  set_dont_use $::env(DONT_USE_CELLS)
  # ROUTE_REPAIR_TIMING_ONLY (the top): the round repairs setup and hold
  # only, and leaves slew and capacitance as the routing left them. The
  # top's repair of slew and capacitance changes some 7,000 nets, and no
  # routing of those changes has yet kept its repairs: rpc-31's detailed
  # routing around the other wires did not converge, and with the whole top
  # routed again (rpc-33) the repaired nets came back over their limits
  # (4,715 slew pins at ss against 6,625 before) and setup fell to
  # -12.828 ns. The timing repairs alone change a few hundred nets.
  if {![info exists ::env(ROUTE_REPAIR_TIMING_ONLY)]} {
    repair_design -slew_margin $::env(ROUTE_REPAIR_MARGIN) -cap_margin $::env(ROUTE_REPAIR_MARGIN)
    detoured_net_buffers
  }
  # ROUTE_REPAIR_SETUP_ARGS: the top's setup repair removes no buffers. In a
  # database routed in another process, incremental global routing joins the
  # routes of a removed buffer's two nets, and in rpc-29r it stopped there
  # (GRT-0703, no segment at the pin position).
  route_repair_timing

  set changed [route_repair_settle $before $unsettled]
  # With the whole level routed again, the moves of the legalization count
  # before routing: the repair's buffers that stood over a bank were set out
  # at its end, in rpc-32 up to 700 um from their place, and the read data of
  # bank 5 to strip 0 ran east and back to miss setup by 4.361 ns at ss once
  # routed. The moved nets are estimated from their new places, and setup
  # and hold are repaired once more and legalized.
  if {$reroute_all} {
    estimate_parasitics -placement
    puts "routed repair round $round, legalized, on estimates: setup [format %.3f [expr {[sta::worst_slack_cmd max] * 1e9}]] ns, hold [format %.3f [expr {[sta::worst_slack_cmd min] * 1e9}]] ns"
    route_repair_timing
    set changed [route_repair_settle $before $unsettled]
    puts "routed repair round $round, legalized again: setup [format %.3f [expr {[sta::worst_slack_cmd max] * 1e9}]] ns, hold [format %.3f [expr {[sta::worst_slack_cmd min] * 1e9}]] ns"
  }
  puts "routed repair round $round: [expr {[llength [$block getInsts]] - [dict size $before]}] cells added, $changed nets to route again ([llength $unsettled] of them named by the router's or the antenna check's report)"
  if {$reroute_all} {
    route_repair_reroute_all
  } elseif {$hide} {
    route_guides_restore $guides
    route_guides_route {*}$::env(ROUTE_REPAIR_GLOBAL_ROUTE_ARGS)
    route_detailed
  } else {
    grt_with_open_macros {
      global_route -end_incremental {*}$grt_args
    }
    route_detailed
  }

  return $changed
}

# Setup, then hold repair of the round.
proc route_repair_timing {} {
  set setup_args [expr {[info exists ::env(ROUTE_REPAIR_SETUP_ARGS)] ? $::env(ROUTE_REPAIR_SETUP_ARGS) : ""}]
  repair_timing -setup -setup_margin 0 -repair_tns 100 {*}$setup_args
  # ROUTE_REPAIR_HOLD_SKIP_CLOCKS: clocks whose hold checks this session
  # cannot judge. With both corners loaded, the timer gives a generated clock
  # the source latency of the other corner (rpc-29r, the top's axi_clk:
  # s_axi_rdata[10] missed hold by 1.52 ns here and met it by 2.83 ns with
  # the slow corner alone, as sign-off times it), and the hold repair stopped
  # on those endpoints (RSZ-0064) with one buffer placed. Their hold checks
  # are left out of this repair only; sign-off times them.
  set skipped {}
  if {[info exists ::env(ROUTE_REPAIR_HOLD_SKIP_CLOCKS)]} {
    set skipped [get_clocks $::env(ROUTE_REPAIR_HOLD_SKIP_CLOCKS)]
    set_false_path -hold -to $skipped
  }
  repair_timing -hold -hold_margin $::env(ROUTE_REPAIR_HOLD_MARGIN)
  if {[llength $skipped] > 0} {
    unset_path_exceptions -hold -to $skipped
  }
}

# The database after the antenna passes is saved as well: each pass routes
# the whole top again (35 to 55 minutes in rpc-29).
if {$::route_repair_start eq "antennas"} {
  route_repair_antennas
  orfs_write_db $::env(RESULTS_DIR)/5_2_route_antennas.odb
  set ::route_repair_start edits
}

if {$::route_repair_start eq "edits" && [info exists ::env(ROUTE_REPAIR_ECO_TCL)]} {
  route_repair_eco
  orfs_write_db $::env(RESULTS_DIR)/5_2_route_edits.odb
}

set rounds [expr {[info exists ::env(ROUTE_REPAIR_ROUNDS)] ? $::env(ROUTE_REPAIR_ROUNDS) : 3}]
for {set round 1} {$round <= $rounds} {incr round} {
  if {[route_repair_round $round] == 0} {
    break
  }
}
# With ROUTE_REPAIR_EXTRACT_APART (the top), the closing antenna passes come
# before the last extraction, since the detailed router misread wires after
# an extraction in its process (above).
# ROUTE_REPAIR_SKIP_CLOSING_ANTENNAS (the top): after a round whose global
# routing allowed congestion, the antenna repair's own incremental routing
# marks the guides congested and the detailed router stops (DRT-0352, rpc-34,
# in the first closing pass); the antenna nets that the round leaves stay
# for the antenna check.
set closing_antennas [expr {$rounds == 0 || ![info exists ::env(ROUTE_REPAIR_SKIP_CLOSING_ANTENNAS)]}]
if {$rounds > 0} {
  orfs_write_db $::env(RESULTS_DIR)/5_2_route_round_routed.odb
}
if {[info exists ::env(ROUTE_REPAIR_EXTRACT_APART)] && $closing_antennas} {
  route_repair_antennas
}

# The last wires are extracted once more, for the figures only. The
# extraction drops the router's patches from the database, so with
# ROUTE_REPAIR_EXTRACT_APART it runs in a process of its own here too: in
# rpc-35, whose last step was this extraction in the stage's process, the
# saved database missed its patches, and sign-off counted 2,047 met3 minimum
# area violations and 10 more of width and spacing.
if {[info exists ::env(ROUTE_REPAIR_EXTRACT_APART)]} {
  route_repair_extract
} else {
  set rules_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
  foreach {corner rules} {slow max fast min} {
    extract_parasitics -ext_model_file $rules_dir/rules.openrcx.sky130A.$rules.calibre
    write_spef $::env(RESULTS_DIR)/5_2_route_$corner.spef
    read_spef -corner $corner $::env(RESULTS_DIR)/5_2_route_$corner.spef
  }
}
puts "routed repair: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance pins over their limits after the last round"

if {![info exists ::env(ROUTE_REPAIR_EXTRACT_APART)] && $closing_antennas} {
  route_repair_antennas
}
