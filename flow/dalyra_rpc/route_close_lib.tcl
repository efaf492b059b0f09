# PROCEDURES OF THE CLOSING ECO
# Sourced by flow/dalyra_rpc/route_close_hold.tcl, route_close.tcl and
# route_close_antennas.tcl.

proc close_um {dbu value} {
  return [expr {$value / double($dbu)}]
}

# A cell's centre in database units.
proc close_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc close_distance {a b} {
  lassign [close_centre $a] ax ay
  lassign [close_centre $b] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

proc close_point_distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Where a cell meets its neighbour on a path: the pin of `inst` (its output
# or its input) on the net that it shares with `other`.
proc close_pin_point {inst other direction} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    if {$direction eq "output" ? ![$iterm isOutputSignal] : ![$iterm isInputSignal]} continue
    foreach peer [$net getITerms] {
      if {[$peer getInst] eq $other} {
        lassign [$iterm getAvgXY] ok x y
        if {$ok} {
          return [list $x $y]
        }
      }
    }
  }
  return [close_centre $inst]
}

proc close_is_buffer {master} {
  return [regexp {__(buf|clkbuf)_\d+$} $master]
}

proc close_is_diode {inst} {
  return [expr {[[$inst getMaster] getType] eq "CORE_ANTENNACELL"}]
}

# An instance by the timer's name; the database escapes brackets.
proc close_find_inst {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  return $inst
}

# The cells of a timing report's data paths, in path order, one list a
# path: each element is an instance whose output pin the path leaves, and
# the last one is the endpoint's instance. The report is -format full, so
# the clock network is one line and the data path lists the cells.
proc close_report_paths {report} {
  set paths {}
  set cells {}
  set end NULL
  foreach line [split $report "\n"] {
    if {[string match "Startpoint:*" $line]} {
      if {[llength $cells] > 0 && $end ne "NULL"} {
        lappend paths [concat $cells [list $end]]
      }
      set cells {}
      set end NULL
      continue
    }
    if {[string match "*data arrival time*" $line] || [string match "*clock * (rise edge)*" $line]} {
      if {[llength $cells] > 0 && $end ne "NULL"} {
        lappend paths [concat $cells [list $end]]
      }
      set cells {}
      set end NULL
      continue
    }
    if {![regexp {\s[\^v]\s+(\S+)/(\w+) \((\S+)\)\s*$} $line match instance pin master]} {
      continue
    }
    set inst [close_find_inst $instance]
    if {$inst eq "NULL"} {
      error "closing ECO: no instance $instance, named in a timing report"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "closing ECO: no pin $pin on $instance, named in a timing report"
    }
    if {[$iterm isOutputSignal]} {
      lappend cells $inst
    } else {
      set end $inst
    }
  }
  return $paths
}

# The other loads of a cell's output net: every pin but the driver's and
# the diodes', and PORT for a port.
proc close_loads {inst} {
  set loads {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isOutputSignal] || [close_is_diode [$load getInst]]} continue
      lappend loads $load
    }
    if {[llength [[$iterm getNet] getBTerms]] > 0} {
      lappend loads PORT
    }
  }
  return $loads
}

# DETOURED REPEATER CHAINS
# A run of buffers on a setup path, each driving the next one alone, whose
# hops from the cell before the run to the cell after it add up to more than
# CLOSE_DETOUR_RATIO times the way between those two cells plus
# CLOSE_DETOUR_SLACK microns. Each run is returned as the cell before it,
# the cell after it (or the endpoint) and the run's buffers.
proc close_detour_runs {paths} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set runs {}
  set seen {}
  foreach cells $paths {
    set count [llength $cells]
    for {set i 1} {$i < $count - 1} {incr i} {
      if {![close_is_buffer [[[lindex $cells $i] getMaster] getName]]} continue
      # The run from i on: buffers that each drive the next cell alone.
      set j $i
      while {1} {
        set loads [close_loads [lindex $cells $j]]
        if {[llength $loads] != 1 || [lindex $loads 0] eq "PORT"
            || [[lindex $loads 0] getInst] ne [lindex $cells [expr {$j + 1}]]} {
          break
        }
        if {$j + 1 < $count - 1 && [close_is_buffer [[[lindex $cells [expr {$j + 1}]] getMaster] getName]]} {
          incr j
        } else {
          break
        }
      }
      set loads [close_loads [lindex $cells $j]]
      set single [expr {[llength $loads] == 1 && [lindex $loads 0] ne "PORT"
        && [[lindex $loads 0] getInst] eq [lindex $cells [expr {$j + 1}]]}]
      # A last buffer with other loads stays, and the run ends before it.
      set last [expr {$single ? $j : $j - 1}]
      set after [lindex $cells [expr {$last + 1}]]
      if {$last >= $i} {
        set before [lindex $cells [expr {$i - 1}]]
        # A block's pins lie far from its centre: the driver's and the
        # load's pins stand for those two cells.
        set from [close_pin_point $before [lindex $cells $i] output]
        set to [close_pin_point $after [lindex $cells $last] input]
        set hops [close_point_distance $from [close_centre [lindex $cells $i]]]
        for {set k $i} {$k < $last} {incr k} {
          set hops [expr {$hops + [close_distance [lindex $cells $k] [lindex $cells [expr {$k + 1}]]]}]
        }
        set hops [expr {$hops + [close_point_distance [close_centre [lindex $cells $last]] $to]}]
        set direct [close_point_distance $from $to]
        if {$hops > $::env(CLOSE_DETOUR_RATIO) * $direct + $::env(CLOSE_DETOUR_SLACK) * $dbu} {
          set removed [lrange $cells $i $last]
          set key [join [lmap inst $removed { $inst getName }]]
          if {![dict exists $seen $key]} {
            dict set seen $key 1
            lappend runs [list $before $after $removed [close_um $dbu $hops] [close_um $dbu $direct]]
          }
        }
      }
      set i $j
    }
  }
  return $runs
}

# True if the point lies in a block (an SRAM or a partition).
proc close_in_block {x y} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
      return 1
    }
  }
  return 0
}

# Repeaters on the way from a driver pin to a load pin: one every
# CLOSE_REPEATER_SPACING microns of their Manhattan distance, evenly along
# the L of the two corners whose points fall less often in a block. The
# repeater nearest the load goes in first. Returns the new cells' names.
proc close_repeat {driver_iterm load_iterm} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign [$driver_iterm getAvgXY] ok x0 y0
  if {!$ok} { lassign [close_centre [$driver_iterm getInst]] x0 y0 }
  lassign [$load_iterm getAvgXY] ok x1 y1
  if {!$ok} { lassign [close_centre [$load_iterm getInst]] x1 y1 }
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set count [expr {int(floor($length / ($::env(CLOSE_REPEATER_SPACING) * double($dbu))))}]
  if {$count == 0} {
    return {}
  }
  set best {}
  set best_inside -1
  foreach corner [list [list $x1 $y0] [list $x0 $y1]] {
    lassign $corner cx cy
    set points {}
    set inside 0
    for {set k $count} {$k >= 1} {incr k -1} {
      set d [expr {$length * $k / double($count + 1)}]
      set first [expr {abs($cx - $x0) + abs($cy - $y0)}]
      if {$d <= $first} {
        set f [expr {$first > 0 ? $d / double($first) : 0}]
        set px [expr {$x0 + ($cx - $x0) * $f}]
        set py [expr {$y0 + ($cy - $y0) * $f}]
      } else {
        set rest [expr {abs($x1 - $cx) + abs($y1 - $cy)}]
        set f [expr {$rest > 0 ? ($d - $first) / double($rest) : 0}]
        set px [expr {$cx + ($x1 - $cx) * $f}]
        set py [expr {$cy + ($y1 - $cy) * $f}]
      }
      lappend points [list $px $py]
      incr inside [close_in_block $px $py]
    }
    if {$best_inside < 0 || $inside < $best_inside} {
      set best $points
      set best_inside $inside
    }
  }
  set made {}
  set load [get_pins [close_pin_name $load_iterm]]
  foreach point $best {
    lassign $point px py
    set name [format "close_repeater_%d" [incr ::close_repeater_index]]
    # insert_buffer takes the name as a stem; the next repeater drives the
    # input of the instance that it returns.
    set made_inst [insert_buffer -buffer_cell $::env(CLOSE_REPEATER_CELL) -load_pins $load \
      -location [list [expr {$px / double($dbu)}] [expr {$py / double($dbu)}]] -buffer_name $name]
    if {$made_inst eq ""} {
      error "closing ECO: no repeater was put in before [close_pin_name $load_iterm]"
    }
    set name [[sta::sta_to_db_inst $made_inst] getName]
    lappend made $name
    set load [get_pins $name/A]
  }
  return $made
}
set ::close_repeater_index 0

proc close_pin_name {iterm} {
  return "[string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
}

# The input pin of a cell on a net.
proc close_input_on {inst net} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] eq $net} {
      return $iterm
    }
  }
  return NULL
}

proc close_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  return NULL
}

# Takes each run out; the cell before it then drives the cell after it.
# Returns the driver and load pins of each run, for close_add_repeaters.
# The resizer stops on EST-0104 (inconsistent parasitics state) when it
# works on nets changed in the database behind it, so the parasitics are
# read again between the two.
proc close_fix_runs {runs} {
  set diodes 0
  set removed 0
  set pairs {}
  foreach run $runs {
    lassign $run before after cells hops direct
    set names [lmap inst $cells { $inst getName }]
    # The net into the run stays; the run's own nets go.
    set net NULL
    foreach iterm [[lindex $cells 0] getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set net [$iterm getNet]
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getInst] eq $before} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      error "closing ECO: [$before getName] does not drive the run [join $names]"
    }
    foreach inst $cells {
      incr diodes [close_remove_buffer $inst]
      incr removed
    }
    set load [close_input_on $after $net]
    if {$load eq "NULL"} {
      error "closing ECO: [$after getName] is not on [$net getName] after the run [join $names]"
    }
    puts [format "closing ECO: run %s from %s to %s, %.0f um of hops for %.0f um: removed" \
      [join $names] [$before getName] [$after getName] $hops $direct]
    lappend pairs [list $driver $load]
  }
  puts "closing ECO: [llength $runs] detoured runs, $removed buffers and $diodes diodes removed"
  return $pairs
}

proc close_add_repeaters {pairs} {
  set added {}
  foreach pair $pairs {
    lassign $pair driver load
    set made [close_repeat $driver $load]
    puts "closing ECO: [llength $made] repeaters from [close_pin_name $driver] to [close_pin_name $load]: $made"
    set added [concat $added $made]
  }
  puts "closing ECO: [llength $added] repeaters added"
  return $added
}

# Takes a single-fanout buffer out: its load moves to the buffer's input
# net, the diodes of its output net go, and so do the buffer and that net.
# Returns the number of diodes removed.
proc close_remove_buffer {inst} {
  set input NULL
  set output NULL
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} continue
    if {[$iterm isInputSignal]} {
      set input [$iterm getNet]
    } elseif {[$iterm isOutputSignal]} {
      set output [$iterm getNet]
    }
  }
  if {$input eq "NULL" || $output eq "NULL" || [llength [$output getBTerms]] > 0} {
    error "closing ECO: [$inst getName] is not a buffer between two signal nets"
  }
  set diodes 0
  foreach iterm [$output getITerms] {
    set load [$iterm getInst]
    if {$load eq $inst} continue
    if {[close_is_diode $load]} {
      lappend ::close_removed_diodes [$load getName]
      odb::dbInst_destroy $load
      incr diodes
      continue
    }
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  if {[$input getWire] ne "NULL"} {
    odb::dbWire_destroy [$input getWire]
  }
  return $diodes
}

# WIRE LOAD OF THE NETS WITHOUT WIRES
# With the extracted SPEF read after estimate_parasitics -placement, a net
# that the SPEF does not hold is timed with no wire at all: in a study on
# rpc-53's routed database the three nets that the detour removal made
# showed a wire capacitance of 0.000 pF. Each net without wires gets a
# lumped wire load instead: its pins' half perimeter, times
# CLOSE_STEINER_FACTOR for three pins or more, times CLOSE_WIRE_CAP (pF a
# micron; rpc-53's long repeater nets at ss extracted at about 0.31 fF/um).
proc close_estimated_loads {names} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set total 0.0
  foreach name $names {
    set net [eco_find_net $name "the nets without wires"]
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] ok x y
      if {!$ok} {
        lassign [close_centre [$iterm getInst]] x y
      }
      lappend xs $x
      lappend ys $y
    }
    foreach bterm [$net getBTerms] {
      lassign [$bterm getFirstPinLocation] ok x y
      if {$ok} {
        lappend xs $x
        lappend ys $y
      }
    }
    if {[llength $xs] < 2} continue
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set length [expr {([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / double($dbu)}]
    if {[llength $xs] > 2} {
      set length [expr {$length * $::env(CLOSE_STEINER_FACTOR)}]
    }
    set cap [expr {$length * $::env(CLOSE_WIRE_CAP)}]
    set_load $cap [get_nets [string map {\\ {}} [$net getName]]]
    set total [expr {$total + $cap}]
  }
  puts [format "closing ECO: lumped wire loads on %d nets without wires, %.3f pF in all" [llength $names] $total]
}

# DIODE NAMES
# The global router's antenna repair names each new diode ANTENNA_<count>
# from the count of diodes there. With diodes taken out, that name can be
# held by a diode of higher number, and the repair stopped on a
# segmentation fault (RepairAntennas::setDiodeLoc; the closing ECO's first
# run, after 14 diodes went with the detoured runs). Each freed name goes to
# the diode of highest number, so that the numbers run from 0 without a gap.
set ::close_removed_diodes {}
proc close_fill_diode_names {} {
  set block [ord::get_db_block]
  set free {}
  foreach name $::close_removed_diodes {
    if {[regexp {^ANTENNA_(\d+)$} $name match index] && [$block findInst $name] eq "NULL"} {
      lappend free $index
    }
  }
  set taken {}
  foreach inst [$block getInsts] {
    if {[regexp {^ANTENNA_(\d+)$} [$inst getName] match index]} {
      lappend taken [list $index $inst]
    }
  }
  set taken [lsort -integer -decreasing -index 0 $taken]
  set moved 0
  foreach index [lsort -integer $free] {
    set top [lindex $taken 0]
    if {$top eq "" || [lindex $top 0] < $index} break
    [lindex $top 1] rename ANTENNA_$index
    set taken [lrange $taken 1 end]
    incr moved
  }
  set highest -1
  set count 0
  foreach inst [$block getInsts] {
    if {[regexp {^ANTENNA_(\d+)$} [$inst getName] match index]} {
      incr count
      set highest [expr {max($highest, $index)}]
    }
  }
  if {$highest >= $count} {
    error "closing ECO: diode ANTENNA_$highest among $count diodes after renaming"
  }
  puts "closing ECO: [llength $free] diode names freed, $moved diodes renamed into them"
  set ::close_removed_diodes {}
}

# DETOURED GLOBAL ROUTES
# The nets whose guides span more than CLOSE_GUIDE_RATIO times the half
# perimeter of their pins plus CLOSE_GUIDE_SLACK um. In rpc-54 the sizing
# step resized wire19108 below bank 5's SRAM, and the global routing of its
# input net with the macros as blocks, short of room in the channel under
# the SRAM (overflow 1 on met2 to met4), took that 134 um net 530 um south
# and round: 48.6 fF before, 496 fF after, and setup at ss -0.919 ns.
proc close_pin_span {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] ok x y
    if {!$ok} {
      lassign [close_centre [$iterm getInst]] x y
    }
    lappend xs $x
    lappend ys $y
  }
  foreach bterm [$net getBTerms] {
    lassign [$bterm getFirstPinLocation] ok x y
    if {$ok} {
      lappend xs $x
      lappend ys $y
    }
  }
  if {[llength $xs] < 2} {
    return 0
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  return [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]
}

proc close_guide_detours {names} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set detoured {}
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL" || [llength [$net getGuides]] == 0} continue
    set x0 {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      if {$x0 eq ""} {
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
      }
      set x0 [expr {min($x0, [$box xMin])}]
      set y0 [expr {min($y0, [$box yMin])}]
      set x1 [expr {max($x1, [$box xMax])}]
      set y1 [expr {max($y1, [$box yMax])}]
    }
    set span [expr {$x1 - $x0 + $y1 - $y0}]
    set pins [close_pin_span $net]
    if {$span > $::env(CLOSE_GUIDE_RATIO) * $pins + $::env(CLOSE_GUIDE_SLACK) * $dbu} {
      puts [format "closing ECO: %s guides span %.0f um for %.0f um between its pins" $name \
        [close_um $dbu $span] [close_um $dbu $pins]]
      lappend detoured $net
    }
  }
  return $detoured
}

# CLOCK EDITS (the first pass, CLOSE_CLOCK_EDITS)
# signoff-rpc-15 (rpc-55) found three port registers of core_clk clocked
# more than 0.5 ns from the mean arrival at ss (4.613 ns), and 19 register
# clock pins over 150 ps of slew at tt:
# - u_writer.guard_dealt_line[0] (5.350 ns), the first register of a scan
#   chain: scan_in[0] reaches its scan data pin, whose setup check the func
#   mode keeps, so it is a port register there. The routed ECO's edit pass
#   left the scan inputs out of its search (ROUTE_ECO_PORT_SKIP); here
#   CLOSE_PORT_SKIP names only the resets and the scan controls. A leaf of
#   region 2 at 4.68 ns runs 17 um from it;
# - rule_wr_en (5.302 ns), behind clkeco_1, a clock buffer of that edit
#   pass on a region 2 leaf; another region 2 leaf at 4.95 to 4.96 ns runs
#   41 um from it;
# - u_bank_7/port0_rdata[31] (5.157 ns), behind u_bank_7/_292__leaf_1, a
#   copy of bank 7's read clock gate with nine registers; no other copy of
#   that gate is earlier.
# Each port register of ROUTE_ECO_CLOCK more than CLOSE_PORT_SKEW ns from
# the mean on a free-running net moves to the nearest region tree leaf
# within CLOSE_PORT_REACH um whose registers all lie within that window
# (close_port_moves); one behind a clock gate gets a copy of the gate of its
# own, which drives a single load and so switches earlier. The arrivals and
# the port registers are those of flow/dalyra_rpc/clock_eco.tcl.
proc close_port_registers_outside {window} {
  lassign [clock_eco_arrivals $::env(ROUTE_ECO_CLOCK)] mean arrivals
  set outside {}
  foreach name [clock_eco_port_registers $arrivals] {
    if {abs([dict get $arrivals $name] - $mean) > $window} {
      lappend outside $name
    }
  }
  return $outside
}

# A clock net runs free if its name matches ROUTE_ECO_FREE_CLOCK_NETS (the
# region trees' nets), or if a clock buffer drives it from such a net (the
# routed ECO's clkeco_<N>).
proc close_free_clock_net {net} {
  if {[string match $::env(ROUTE_ECO_FREE_CLOCK_NETS) [$net getName]]} {
    return 1
  }
  set driver [clock_eco_driver $net]
  if {$driver eq "NULL" || ![regexp {__clkbuf_\d+$} [[[$driver getInst] getMaster] getName]]} {
    return 0
  }
  set input [[$driver getInst] findITerm A]
  return [expr {[$input getNet] ne "NULL" && [string match $::env(ROUTE_ECO_FREE_CLOCK_NETS) [[$input getNet] getName]]}]
}

# Port registers on free-running nets outside the window, each with the
# nearest region tree leaf within `reach` um whose registers all lie within
# the window: a list of {clock_pin_name new_net}.
proc close_port_moves {window reach} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [clock_eco_arrivals $::env(ROUTE_ECO_CLOCK)] mean arrivals
  set leaves {}
  dict for {name arrival} $arrivals {
    set net [[clock_eco_db_iterm $name] getNet]
    set key [$net getName]
    set off [expr {abs($arrival - $mean)}]
    if {![dict exists $leaves $key] || $off > [lindex [dict get $leaves $key] 1]} {
      dict set leaves $key [list $net $off]
    }
  }
  set moves {}
  foreach name [close_port_registers_outside $window] {
    set iterm [clock_eco_db_iterm $name]
    set arrival [dict get $arrivals $name]
    if {![close_free_clock_net [$iterm getNet]]} {
      puts [format "closing ECO: %s at %.3f ns (mean %.3f) is not on a free-running net" $name \
        [expr {$arrival * 1e9}] [expr {$mean * 1e9}]]
      continue
    }
    set best ""
    dict for {key entry} $leaves {
      lassign $entry net off
      if {$off > $window || $net eq [$iterm getNet] || ![string match $::env(ROUTE_ECO_FREE_CLOCK_NETS) $key]} continue
      set distance 1e12
      foreach other [$net getITerms] {
        set distance [expr {min($distance, [clock_eco_distance $iterm $other])}]
      }
      if {$distance <= $reach * $dbu && ($best eq "" || $distance < [lindex $best 0])} {
        set best [list $distance $net $off]
      }
    }
    if {$best eq ""} {
      puts [format "closing ECO: %s at %.3f ns (mean %.3f): no leaf within %.0f um" $name \
        [expr {$arrival * 1e9}] [expr {$mean * 1e9}] $reach]
      continue
    }
    lassign $best distance net off
    puts [format "closing ECO: %s at %.3f ns (mean %.3f) to %s, %.1f um away, its registers at most %.3f ns off the mean" \
      $name [expr {$arrival * 1e9}] [expr {$mean * 1e9}] [$net getName] [expr {double($distance) / $dbu}] [expr {$off * 1e9}]]
    lappend moves [list $name $net]
  }
  return $moves
}

proc close_clock_edits {} {
  set block [ord::get_db_block]
  set saved $::env(ROUTE_ECO_PORT_SKIP)
  set ::env(ROUTE_ECO_PORT_SKIP) $::env(CLOSE_PORT_SKIP)
  set window [expr {$::env(CLOSE_PORT_SKEW) * 1e-9}]
  set moves [close_port_moves $window $::env(CLOSE_PORT_REACH)]
  set moved [lmap move $moves { lindex $move 0 }]
  set gated {}
  foreach name [close_port_registers_outside $window] {
    if {$name in $moved} continue
    set iterm [clock_eco_db_iterm $name]
    set driver [clock_eco_driver [$iterm getNet]]
    if {$driver ne "NULL" && [string match *dlclkp* [[[$driver getInst] getMaster] getName]]} {
      lappend gated $iterm
    }
  }
  set ::env(ROUTE_ECO_PORT_SKIP) $saved
  set touched {}
  foreach move $moves {
    lassign $move name net
    lappend touched [[[clock_eco_db_iterm $name] getNet] getName] [$net getName]
  }
  set touched [clock_eco_apply [list $moves {} $touched]]
  set copies {}
  foreach iterm $gated {
    set old [$iterm getNet]
    set gate [[clock_eco_driver $old] getInst]
    set index 0
    while {[$block findInst [$gate getName]_port_[incr index]] ne "NULL"} {}
    set name [$gate getName]_port_$index
    set copy [odb::dbInst_create $block [$gate getMaster] $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    foreach pin [$gate getITerms] {
      set pin_net [$pin getNet]
      if {$pin_net eq "NULL" || ![$pin isInputSignal]} continue
      [$copy findITerm [[$pin getMTerm] getName]] connect $pin_net
      lappend touched [$pin_net getName]
    }
    [$copy findITerm GCLK] connect $net
    $iterm disconnect
    $iterm connect $net
    lappend touched [$old getName] [$net getName]
    lassign [$iterm getAvgXY] found x y
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    set fence [odb::dbStringProperty_find $gate bank_fence]
    if {$fence ne "NULL"} {
      odb::dbStringProperty_create $copy bank_fence [$fence getValue]
    }
    puts "closing ECO: $name, a copy of [$gate getName], clocks [[$iterm getInst] getName] alone"
    lappend copies $copy
  }
  foreach name [lsort -unique $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  # Early port registers that neither moved nor got a gate copy get pad
  # cells on their clock pins (close_port_pads).
  set ::env(ROUTE_ECO_PORT_SKIP) $::env(CLOSE_PORT_SKIP)
  set early {}
  lassign [clock_eco_arrivals $::env(ROUTE_ECO_CLOCK)] mean arrivals
  foreach name [close_port_registers_outside $window] {
    if {$name in $moved || [dict get $arrivals $name] > $mean} continue
    set iterm [clock_eco_db_iterm $name]
    if {[lsearch -exact $gated $iterm] >= 0} continue
    lappend early $name
  }
  set ::env(ROUTE_ECO_PORT_SKIP) $saved
  lassign [close_port_pads $early $mean $arrivals] pads pad_nets
  set touched [concat $touched $pad_nets]
  foreach name $pad_nets {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  if {[llength $copies] + [llength $pads] > 0} {
    clock_eco_legalize [concat $copies $pads]
  }
  puts "closing ECO: [llength $moves] port registers moved to other leaves, [llength $copies] given a clock gate copy, [llength $early] given [llength $pads] pad cells"
  return [lsort -unique $touched]
}

# PORT REGISTER PADS
# The tree balance matches each group's mean latency, not its registers'
# (flow/dalyra_rpc/post_cts.tcl), and in rpc-60 the merger's four port
# registers lay 1.047 ns before the port registers' mean at ss with no leaf
# within reach to move them to. The early port registers on one clock net
# are taken off it onto a chain of RPC_CLOCK_PAD_CELL pads placed beside
# them, as many as bring them within CLOSE_PORT_PAD_LEAD ns of the mean at
# RPC_CLOCK_PAD_DELAY ns a pad. Returns {pads touched_net_names}.
proc close_port_pads {names mean arrivals} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::env(RPC_CLOCK_PAD_CELL)]
  set groups [dict create]
  foreach name $names {
    set iterm [clock_eco_db_iterm $name]
    dict lappend groups [[$iterm getNet] getName] [list $iterm [dict get $arrivals $name]]
  }
  set pads {}
  set touched {}
  dict for {net_name members} $groups {
    set earliest [tcl::mathfunc::min {*}[lmap m $members { lindex $m 1 }]]
    set lead [expr {($mean - $earliest) * 1e9 - $::env(CLOSE_PORT_PAD_LEAD)}]
    set count [expr {int(ceil($lead / $::env(RPC_CLOCK_PAD_DELAY)))}]
    if {$count < 1} continue
    set sum_x 0
    set sum_y 0
    foreach m $members {
      lassign [[lindex $m 0] getAvgXY] found x y
      incr sum_x $x
      incr sum_y $y
    }
    set x [expr {$sum_x / [llength $members]}]
    set y [expr {$sum_y / [llength $members]}]
    set net [$block findNet $net_name]
    lappend touched $net_name
    for {set k 0} {$k < $count} {incr k} {
      set index 0
      while {[$block findInst close_port_pad_[incr index]] ne "NULL"} {}
      set pad [odb::dbInst_create $block $master close_port_pad_$index]
      $pad setLocation $x $y
      $pad setPlacementStatus PLACED
      [$pad findITerm A] connect $net
      set net [odb::dbNet_create $block close_port_pad_${index}_net]
      $net setSigType CLOCK
      [$pad findITerm X] connect $net
      lappend touched [$net getName]
      lappend pads $pad
    }
    foreach m $members {
      set iterm [lindex $m 0]
      $iterm disconnect
      $iterm connect $net
    }
    puts [format "closing ECO: %d port registers on %s, the earliest at %.3f ns (mean %.3f), behind %d pad cells" \
      [llength $members] $net_name [expr {$earliest * 1e9}] [expr {$mean * 1e9}] $count]
  }
  if {[llength $pads] > 0} {
    global_connect
  }
  return [list $pads $touched]
}

# CELLS IN ANOTHER BANK'S FENCE
# The routed ECO's clock buffers are legalized without the fences and are
# members of the bank that holds most of their loads (clock_eco_fence of
# flow/dalyra_rpc/clock_eco.tcl). In rpc-55, clkeco_19, a member of bank 5,
# stood in bank 1's fence, the one cell of other logic that the floorplan
# check found there. A cell whose bank_fence names another bank than the
# fence box that holds it loses that property here, so that the
# legalization of the pass (flow/dalyra_rpc/route_legalize.tcl) moves it out
# of that fence like any other cell of other logic.
proc close_fence_strays {} {
  package require json
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set channel [open $::env(RPC_FLOORPLAN_JSON)]
  set plan [json::json2dict [read $channel]]
  close $channel
  set boxes {}
  foreach entry [dict get $plan fences] {
    foreach box [dict get $entry boxes] {
      lappend boxes [dict get $entry name] [lmap value $box { expr {round($value * $dbu)} }]
    }
  }
  set strays 0
  foreach inst [$block getInsts] {
    set property [odb::dbStringProperty_find $inst bank_fence]
    if {$property eq "NULL"} continue
    lassign [close_centre $inst] x y
    foreach {name box} $boxes {
      lassign $box x0 y0 x1 y1
      if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1 && $name ne [$property getValue]} {
        puts "closing ECO: [$inst getName], a member of [$property getValue], stands in the fence $name and leaves [$property getValue]"
        odb::dbProperty_destroy $property
        incr strays
        break
      }
    }
  }
  puts "closing ECO: $strays cells stand in another bank's fence"
}

# Clock nets with a register clock pin over CLOSE_CLOCK_SLEW ns at ss (the
# limit is 150 ps at tt; on these nets the ss slew is 1.5 to 1.6 times the
# tt slew): a clock buffer that drives one goes to sky130_fd_sc_hd__clkbuf_16,
# a clock gate to sky130_fd_sc_hd__sdlclkp_4. In signoff-rpc-15 the pins
# over at tt were behind the routed ECO's own clock buffers (clkeco_<N>,
# clkbuf_4 and clkbuf_8), which the legalization had set far from some of
# their loads.
proc close_clock_drivers {} {
  set over {}
  foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew <= $::env(CLOSE_CLOCK_SLEW)} continue
    set net [[sta::sta_to_db_pin $pin] getNet]
    dict set over [$net getName] $net
  }
  set db [ord::get_db]
  set swapped {}
  foreach net [dict values $over] {
    set driver [clock_eco_driver $net]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sky130_fd_sc_hd__clkbuf_(\d+)$} $master match size] && $size < 16} {
      set bigger sky130_fd_sc_hd__clkbuf_16
    } elseif {[regexp {^sky130_fd_sc_hd__sdlclkp_(\d+)$} $master match size] && $size < 4} {
      set bigger sky130_fd_sc_hd__sdlclkp_4
    } else {
      puts "closing ECO: [$net getName] has a clock pin over $::env(CLOSE_CLOCK_SLEW) ns; its driver [$inst getName] ($master) is kept"
      continue
    }
    puts "closing ECO: [$inst getName] ($master) to $bigger for the slew on [$net getName]"
    $inst swapMaster [$db findMaster $bigger]
    $inst setPlacementStatus PLACED
    lappend swapped $inst
  }
  # The routed ECO's clock buffers are held (LOCKED), so the pass's own
  # legalization would leave the wider cells where they overlap their
  # neighbours: in rpc-57 the final stage's filler placement stopped on 14
  # overlaps (DPL-0033). They are legalized here with every other cell held,
  # as the routed ECO placed them (clock_eco_legalize).
  if {[llength $swapped] > 0} {
    clock_eco_legalize $swapped
  }
  puts "closing ECO: [dict size $over] clock nets over $::env(CLOSE_CLOCK_SLEW) ns at ss, [llength $swapped] drivers upsized"
}

# MACRO PIN BUFFERS
# The antenna rule of a macro input pin (a partition's or an SRAM's) counts
# the top's metal that the pin sees on its own layer, and a diode helps only
# through a lower layer joined to that metal: in rpc-58 the router's repair
# put 20 to 32 diodes a pass on net14793 and net16685 and left them over
# their met3 and met4 side area rules at u_probe_3/lane_ret_data[92] and
# u_probe_2/scan_mode, and in rpc-60 3 to 11 a pass on u_bank_5/net633 at
# the SRAM's csb1. Each macro input pin that the antenna report names over
# a rule gets a CLOSE_PIN_BUFFER_CELL beside it, which drives the pin on a
# net of a few microns; the long run then ends at the buffer's input, which
# diodes protect. A buffer at an SRAM pin joins that bank's fence. Returns
# the new buffers, legalized with every other cell held.
proc close_macro_pin_violations {report} {
  set block [ord::get_db_block]
  set channel [open $report]
  set found [dict create]
  set pin ""
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^Net: } $line]} {
      set pin ""
    } elseif {[regexp {^\s+Pin:\s+(\S+)\s+\((\S+)\)} $line match name master]} {
      set lib_master [[ord::get_db] findMaster $master]
      set pin [expr {$lib_master ne "NULL" && [$lib_master isBlock] ? $name : ""}]
    } elseif {$pin ne "" && [string match "*(VIOLATED)*" $line]} {
      dict set found $pin 1
    }
  }
  close $channel
  set iterms {}
  foreach name [dict keys $found] {
    set slash [string last / $name]
    set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
    set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [string range $name [expr {$slash + 1}] end]]}]
    if {$iterm eq "NULL"} {
      error "closing ECO: antenna report pin $name is not in the design"
    }
    if {[$iterm isInputSignal]} {
      lappend iterms $iterm
    }
  }
  return $iterms
}

proc close_pin_buffers {iterms} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set step [expr {round(5.0 * $dbu)}]
  set made {}
  foreach iterm $iterms {
    set box [[$iterm getInst] getBBox]
    lassign [$iterm getAvgXY] ok x y
    # Just outside the partition edge that the pin is on.
    set gaps [list [expr {$x - [$box xMin]}] [expr {[$box xMax] - $x}] [expr {$y - [$box yMin]}] [expr {[$box yMax] - $y}]]
    set side [lsearch -exact $gaps [tcl::mathfunc::min {*}$gaps]]
    switch $side {
      0 { set x [expr {[$box xMin] - $step}] }
      1 { set x [expr {[$box xMax] + $step}] }
      2 { set y [expr {[$box yMin] - $step}] }
      3 { set y [expr {[$box yMax] + $step}] }
    }
    set name [format "close_pin_buffer_%d" [incr ::close_pin_buffer_index]]
    set pin [close_pin_name $iterm]
    set net [[$iterm getNet] getName]
    # insert_buffer takes the name as a stem, so the instance that it
    # returns is the one used.
    set made_inst [insert_buffer -buffer_cell $::env(CLOSE_PIN_BUFFER_CELL) -load_pins [get_pins $pin] \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] -buffer_name $name -net_name ${name}_net]
    set inst [expr {$made_inst eq "" ? "NULL" : [sta::sta_to_db_inst $made_inst]}]
    if {$inst eq "NULL"} {
      error "closing ECO: no buffer was put in before $pin"
    }
    $inst setPlacementStatus PLACED
    if {[regexp {^u_bank_(\d+)/} [[$iterm getInst] getName] match bank]} {
      odb::dbStringProperty_create $inst bank_fence bank_$bank
    }
    puts "closing ECO: [$inst getName] ($::env(CLOSE_PIN_BUFFER_CELL)) drives $pin, on $net before"
    lappend made $inst
  }
  if {[llength $made] > 0} {
    global_connect
    clock_eco_legalize $made
  }
  return $made
}
set ::close_pin_buffer_index 0
