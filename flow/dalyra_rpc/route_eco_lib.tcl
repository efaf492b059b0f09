# PROCEDURES OF THE ROUTED ECO
# Sourced by flow/dalyra_rpc/route_eco.tcl (the ECO passes) and
# route_eco_edits.tcl (the edit step ahead of one pass).

# The net of a name from a report or a list; the router's and the antenna
# check's reports may escape brackets.
proc eco_find_net {name source} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {\\ {}} $name]]
  }
  if {$net eq "NULL"} {
    error "routed ECO: no net $name, named in $source"
  }
  return $net
}

# NETS IN THE ROUTER'S REPORT
# The router's report of the repaired database names each net of a
# violation as net:NAME; their wires come off.
proc eco_faulty_nets {report} {
  set block [ord::get_db_block]
  if {![file exists $report]} {
    error "route_eco: no router report $report"
  }
  set names {}
  set channel [open $report]
  foreach line [split [read $channel] "\n"] {
    foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
      dict set names $name 1
    }
  }
  close $channel
  set nets {}
  foreach name [dict keys $names] {
    set net [eco_find_net $name "the router's report"]
    if {[$net getSigType] ni {SIGNAL CLOCK}} continue
    lappend nets $net
  }
  return $nets
}

# HOLD CELLS ON SETUP PATHS
# The hold repair's cells (hold<N>) on the worst setup paths at ss under the
# margin. A cell with no hold check through it (its paths end at a clock
# whose hold is left to sign-off) is kept, since its need is not judged here.
proc eco_fast_delay {name} {
  sta::redirect_string_begin
  report_checks -path_delay min -through [get_pins $name/X] -corner fast -format full -digits 4
  set report [sta::redirect_string_end]
  if {![regexp "(-?\\d+\\.\\d+)\\s+-?\\d+\\.\\d+\\s+\\S\\s+$name/X \\(" $report match delay]} {
    error "route_eco: no delay of $name/X in its hold path at ff"
  }
  return $delay
}

proc eco_trim_hold_cells {setup_margin hold_margin} {
  sta::redirect_string_begin
  report_checks -path_delay max -corner slow -slack_max $setup_margin -group_path_count 100 -endpoint_path_count 1 -format full
  set report [sta::redirect_string_end]
  set cells {}
  foreach {match name master} [regexp -all -inline {\s(hold\d+)/X \((\S+)\)} $report] {
    dict set cells $name $master
  }
  set swapped 0
  foreach {name master} $cells {
    set slack [get_property [get_pins $name/X] slack_min]
    if {$slack > 1e6} {
      puts "routed ECO: $name ($master) kept, no hold check through it here"
      continue
    }
    set delay [eco_fast_delay $name]
    if {$slack - $delay >= $hold_margin} {
      replace_cell $name $::env(ROUTE_ECO_FAST_CELL)
      puts [format "routed ECO: %s from %s to %s, hold slack through it %.3f ns with %.3f ns of its own at ff" \
        $name $master $::env(ROUTE_ECO_FAST_CELL) $slack $delay]
      incr swapped
    } else {
      puts [format "routed ECO: %s (%s) kept, hold slack through it %.3f ns with %.3f ns of its own at ff" $name $master $slack $delay]
    }
  }
  return $swapped
}

proc eco_figures {label} {
  puts [format "routed ECO, %s: setup %.3f ns, hold %.3f ns" $label \
    [expr {[sta::worst_slack_cmd max] * 1e9}] [expr {[sta::worst_slack_cmd min] * 1e9}]]
}

# THE EDIT
# Extracted wires where they stand, placement estimates on new nets. After
# a cell swap the parasitics are read again, since the resizer stopped on
# EST-0104 (inconsistent parasitics state) with the swaps made on them.
proc eco_extract {} {
  set dir $::env(RESULTS_DIR)/eco_extract
  file delete -force $dir
  file mkdir $dir
  foreach name [list $::env(ROUTE_ECO_IN) 5_1_grt.sdc] {
    file link -symbolic $dir/$name $::env(RESULTS_DIR)/$name
  }
  set results $::env(RESULTS_DIR)
  set ::env(RESULTS_DIR) $dir
  set ::env(ROUTE_EXTRACT_DB) $::env(ROUTE_ECO_IN)
  set openroad [expr {[info exists ::env(OPENROAD_EXE)] ? $::env(OPENROAD_EXE) : "openroad"}]
  set code [catch {
    exec $openroad -exit -no_init -threads $::env(NUM_CORES) $::env(RPC_COMMON_DIR)/route_extract.tcl >@ stdout 2>@ stderr
  } result]
  set ::env(RESULTS_DIR) $results
  if {$code} {
    error "routed ECO: the extraction of $::env(ROUTE_ECO_IN) failed: $result"
  }
}
# Nets in ::eco_estimated (the slew and capacitance repair below) keep
# their placement estimates: their SPEF entries are left out.
set ::eco_estimated {}
proc eco_parasitics {} {
  estimate_parasitics -placement
  foreach corner {slow fast} {
    set spef $::env(RESULTS_DIR)/eco_extract/5_2_route_$corner.spef
    if {[llength $::eco_estimated] > 0} {
      if {![file exists $spef.eco]} {
        eco_filter_spef $spef $spef.eco $::eco_estimated
      }
      set spef $spef.eco
    }
    read_spef -corner $corner $spef
  }
}
# SLEW AND CAPACITANCE (in the pass that sets ROUTE_ECO_EDITS)
# The routed repair and the earlier passes repair setup and hold only
# (ROUTE_REPAIR_TIMING_ONLY). signoff-rpc-11 counted 2,895 slew and 73
# capacitance pins over their limits at ss on 591 nets. 210 of those nets
# carry antenna diodes, 2,213 of the pins are diode pins, and the longest
# nets span 2.9 mm from one repeater (u_bank_0/net372: 100 diodes between a
# buf_6 and bank 0's addr1[6]). The diodes came from antenna passes on those
# long nets and load them further. In this pass the signal nets with a pin
# over a limit at ss lose their diodes and their wires, their parasitics are
# estimated from placement (their extracted wires no longer apply), and
# repair_design buffers them with ROUTE_ECO_DESIGN_MARGIN percent of margin
# on slew and capacitance, left for the diodes that the antenna passes add
# to the shorter nets afterwards.
proc eco_electrical_nets {} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators -corner slow
  set report [sta::redirect_string_end]
  set nets {}
  foreach line [split $report "\n"] {
    if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)} $line match name]} continue
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      if {[get_ports -quiet $name] ne ""} continue
      error "route_eco: no pin $name, named in the slew or capacitance report"
    }
    set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
    if {[$net getSigType] eq "SIGNAL"} {
      dict set nets [$net getName] $net
    }
  }
  return [dict values $nets]
}

# Nets that break an antenna rule. The router's antenna repair adds no diode
# to a net that has one (GRT-0243), and two such nets stayed through
# rpc-41's antenna passes (u_bank_0/net372 at bank 0's addr1[6] on met4,
# u_strip_0/net1190 on met1): they lose their diodes and wires here, so
# that the passes after the ECO repair them afresh.
proc eco_antenna_nets {report} {
  check_antennas -report_file $report
  set block [ord::get_db_block]
  set channel [open $report]
  set nets {}
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^Net: (\S+)} $line match name]} {
      lappend nets [eco_find_net $name $report]
    }
  }
  close $channel
  return $nets
}

# Removes the diodes of the nets; returns the number of diodes. Their wires
# stay for the pass's extraction and come off after its repair
# (eco_stripped_nets).
proc eco_strip_nets {nets} {
  set diodes 0
  foreach net $nets {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[string match *__diode_* [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
        incr diodes
      }
    }
  }
  return $diodes
}

# The nets that the edit step took diodes off, recorded beside its database.
proc eco_write_stripped {nets file} {
  set channel [open $file w]
  foreach net $nets {
    puts $channel [$net getName]
  }
  close $channel
}
proc eco_stripped_nets {file} {
  set block [ord::get_db_block]
  set channel [open $file]
  set nets {}
  foreach name [split [string trim [read $channel]] "\n"] {
    lappend nets [eco_find_net $name $file]
  }
  close $channel
  return $nets
}

# Sets every signal net but the given ones dont_touch and returns them.
proc eco_hold_other_nets {nets} {
  set free {}
  foreach net $nets {
    dict set free [$net getName] 1
  }
  set held {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "SIGNAL" && ![$net isDoNotTouch] && ![dict exists $free [$net getName]]} {
      $net setDoNotTouch 1
      lappend held $net
    }
  }
  return $held
}

# Buffers and inverters whose output nets reach no other pin go, with them
# nets; returns their names. Cells in the snapshot `before` stay (the pass
# passes its snapshot, so that only its own new cells can go; the edit step
# passes none). rpc-41's routed database has a clkbuf_1 named split on
# bank 5's sram_dout0[15] whose only loads were 5 antenna diodes; once the
# edit step took them off, the detailed router of the pass stopped on its
# output pin (DRT-0222, a pin that no guide visits). Their input nets are
# routed again (::eco_dangling_inputs, by name).
set ::eco_dangling_inputs {}
proc eco_remove_dangling {before} {
  set removed {}
  # A buffer that drove only a removed one goes in the next round.
  while {1} {
    set found 0
    foreach inst [[ord::get_db_block] getInsts] {
      if {[dict exists $before [$inst getName]]
          || ![regexp {__(buf|clkbuf|inv|clkinv|dlygate|dlymetal|clkdlybuf)} [[$inst getMaster] getName]]} continue
      set outputs [lmap iterm [$inst getITerms] { if {![$iterm isOutputSignal]} continue; set iterm }]
      if {[llength $outputs] == 0} continue
      # An output without a net is left alone: the tree builder's dummy
      # loads (clkload<N>) have none.
      set used 0
      foreach iterm $outputs {
        set net [$iterm getNet]
        if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
          set used 1
        }
      }
      if {$used} continue
      lappend removed [$inst getName]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          lappend ::eco_dangling_inputs [[$iterm getNet] getName]
        }
      }
      foreach iterm $outputs {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
          odb::dbNet_destroy $net
        }
      }
      odb::dbInst_destroy $inst
      incr found
    }
    if {$found == 0} break
  }
  return $removed
}

# Signal and clock nets of the cells that are not in the snapshot
# (route_repair_snapshot, flow/common/route_settle.tcl).
proc eco_new_cell_nets {before} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $before [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
        dict set names [$net getName] 1
      }
    }
  }
  return [dict keys $names]
}

# Signal and clock nets with two pins or more and no wires.
proc eco_unrouted_nets {} {
  set names {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] eq "NULL"
        && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend names [$net getName]
    }
  }
  return $names
}

# A copy of a SPEF file without the named nets, so that placement estimates
# stand for them. The file escapes brackets with a backslash; names are
# compared without it. A net that the file does not hold is estimated
# anyway.
proc eco_filter_spef {in out names} {
  set wanted {}
  foreach name $names {
    dict set wanted [string map {\\ {}} $name] 1
  }
  set source [open $in]
  set sink [open $out w]
  set indices {}
  set skip 0
  set dropped 0
  while {[gets $source line] >= 0} {
    if {$skip} {
      if {[string match {\*END*} $line]} {
        set skip 0
      }
      continue
    }
    if {[regexp {^\*(\d+) (\S+)$} $line match index name]} {
      if {[dict exists $wanted [string map {\\ {}} $name]]} {
        dict set indices $index 1
      }
    } elseif {[regexp {^\*D_NET \*(\d+) } $line match index] && [dict exists $indices $index]} {
      set skip 1
      incr dropped
      continue
    }
    puts $sink $line
  }
  close $source
  close $sink
  puts "routed ECO: $dropped of [llength $names] nets left out of [file tail $in]"
}
