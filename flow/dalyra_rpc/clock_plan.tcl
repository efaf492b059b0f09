package require json

# Hooks are sourced inside a procedure, so what the procedures below share is
# global.
set block [ord::get_db_block]
set ::dbu [$block getDbUnitsPerMicron]
set dbu $::dbu
set ::buffer_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
set ::trunk_buffers {}

set plan_channel [open $::env(RPC_FLOORPLAN_JSON)]
set plan [json::json2dict [read $plan_channel]]
close $plan_channel
lassign [dict get $plan column] column_x0 column_y0 column_x1 column_y1
lassign [dict get $plan core] core_x0 core_y0 core_x1 core_y1

proc clock_buffer {name x y} {
  set inst [odb::dbInst_create [ord::get_db_block] $::buffer_master $name]
  $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $inst setPlacementStatus PLACED
  lappend ::trunk_buffers $inst
  return $inst
}

proc clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

proc sink_centre {iterms} {
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set count [llength $iterms]
  return [list [expr {$sum_x / $count / $::dbu}] [expr {$sum_y / $count / $::dbu}]]
}

# A tap buffer at the centre of its sinks, on a net of its own.
proc clock_tap {name sinks} {
  lassign [sink_centre $sinks] x y
  set tap [clock_buffer $name $x $y]
  set net [clock_net ${name}_net]
  [$tap findITerm X] connect $net
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $net
  }
  return $tap
}

# A chain of trunk buffers from a driving net along a path of corners, one
# buffer each segment, ending in the net that the last buffer drives.
proc trunk_chain {name net path segment} {
  set length 0.0
  foreach {x0 y0} [lrange $path 0 1] break
  foreach {x1 y1} [lrange $path 2 end] {
    set length [expr {$length + abs($x1 - $x0) + abs($y1 - $y0)}]
    set x0 $x1
    set y0 $y1
  }
  set count [expr {int(ceil($length / $segment))}]
  for {set index 1} {$index <= $count} {incr index} {
    lassign [along $path [expr {$index * $length / $count}]] x y
    set buffer [clock_buffer ${name}_$index $x $y]
    [$buffer findITerm A] connect $net
    set net [clock_net ${name}_net_$index]
    [$buffer findITerm X] connect $net
  }
  return $net
}

# Point at a given distance along a path of corners.
proc along {path distance} {
  foreach {x0 y0} [lrange $path 0 1] break
  foreach {x1 y1} [lrange $path 2 end] {
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    if {$distance <= $length} {
      set t [expr {$length > 0 ? double($distance) / $length : 0.0}]
      return [list [expr {$x0 + $t * ($x1 - $x0)}] [expr {$y0 + $t * ($y1 - $y0)}]]
    }
    set distance [expr {$distance - $length}]
    set x0 $x1
    set y0 $y1
  }
  return [list $x0 $y0]
}

# CLOCK GATE COPIES
# Copies of a bank's capture gates stand in its fence and join it.
source $::env(RPC_COMMON_DIR)/clock_gate_clones.tcl

# CLOCK AREAS
# The banks leave rows only beside the column (the west and east strips),
# in the centre gap, and north and south of it. A tree whose sinks lie in
# two of these areas had its branch buffers placed over a bank, and the
# legalization set them beside the bank, up to 840 um from their sinks
# (rpc-59's first tree: clkbuf_4_7__f_clktap_region_7_net_regs at x 886 um
# for registers at x 1,725 um, 0.25 ns of slew at tt). Each gate and each
# region tap therefore takes its sinks from one area.
proc clock_area {iterm} {
  upvar column_x0 x0 column_y0 y0 column_x1 x1 column_y1 y1
  lassign [$iterm getAvgXY] found x y
  set x [expr {$x / double($::dbu)}]
  set y [expr {$y / double($::dbu)}]
  if {$y < $y0} {
    return south
  } elseif {$y > $y1} {
    return north
  } elseif {$x < $x0} {
    return west
  } elseif {$x > $x1} {
    return east
  }
  return gap
}
set ::clock_areas {west gap east north south}

# A clock gate whose registers lie in more than one area gets a copy for
# each further area, beside that area's registers. The AXI gate keeps its
# single instance, on whose output the SDC creates axi_clk.
set area_copies 0
foreach gate [$block getInsts] {
  if {[$gate getMaster] ne $gate_master} continue
  if {$kept_pattern ne "" && [string match $kept_pattern [$gate getName]]} continue
  set gated_net [[$gate findITerm GCLK] getNet]
  if {$gated_net eq "NULL"} continue
  set by_area [dict create]
  foreach iterm [$gated_net getITerms] {
    if {[$iterm isInputSignal]} {
      dict lappend by_area [clock_area $iterm] $iterm
    }
  }
  if {[dict size $by_area] < 2} continue
  set first 1
  foreach area $::clock_areas {
    if {![dict exists $by_area $area]} continue
    set group [dict get $by_area $area]
    lassign [sink_centre $group] x y
    if {$first} {
      $gate setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
      set first 0
      continue
    }
    set copy [odb::dbInst_create $block $gate_master "[$gate getName]_$area"]
    foreach pin {CLK GATE SCE} {
      [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set copy_net [clock_net "[$gated_net getName]_$area"]
    [$copy findITerm GCLK] connect $copy_net
    foreach sink $group {
      $sink disconnect
      $sink connect $copy_net
    }
    $copy setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $copy setPlacementStatus PLACED
    incr area_copies
  }
}
puts "clock gate copies by area added: $area_copies"

# SPREAD GATE COPIES
# A gate whose registers are spread drives them with no tree below it unless
# its clock comes from a region tap: the capture gates, a port's 32 registers
# along about 390 um of their SRAM's edge (flow/dalyra_rpc/capture_place.tcl),
# and the gates below the AXI gate (_4058_: 17 registers over 404 um, 0.40 ns
# of slew at tt on rpc-60's first tree). An sdlclkp_4 driving 125 fF takes
# some 0.36 ns at tt against the 0.15 ns allowed, so each gate with a capture
# register, and each gate below another gate with registers over more than
# RPC_GATE_SPAN um of half perimeter, is split into copies of at most
# RPC_GATE_GROUP registers within RPC_GATE_SPAN um each. Halved by count
# alone, _4058_ kept 8 registers over 350 um (0.25 ns at tt). The other
# gates hang below region taps, and the tree builder builds their trees.
proc has_capture_sink {sinks} {
  foreach iterm $sinks {
    if {[odb::dbStringProperty_find [$iterm getInst] capture_pin] ne "NULL"} {
      return 1
    }
  }
  return 0
}
# Halve along the longer side until each part fits both limits.
proc split_spread {sinks limit span} {
  if {[llength $sinks] <= 1 || ([llength $sinks] <= $limit && [sink_span $sinks] <= $span)} {
    return [list $sinks]
  }
  set xs {}
  set ys {}
  foreach sink $sinks {
    lassign [$sink getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set keyed {}
  foreach sink $sinks x $xs y $ys {
    lappend keyed [list [expr {$width >= $height ? $x : $y}] $sink]
  }
  set sorted [lmap item [lsort -real -index 0 $keyed] { lindex $item 1 }]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_spread [lrange $sorted 0 [expr {$half - 1}]] $limit $span] \
    [split_spread [lrange $sorted $half end] $limit $span]]
}

proc sink_span {sinks} {
  set xs {}
  set ys {}
  foreach iterm $sinks {
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  return [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($::dbu)}]
}
set spread_copies 0
set spread_gates 0
set root_net [[$block findBTerm core_clk] getNet]
foreach gate [$block getInsts] {
  if {[$gate getMaster] ne $gate_master} continue
  if {$kept_pattern ne "" && [string match $kept_pattern [$gate getName]]} continue
  set gated_net [[$gate findITerm GCLK] getNet]
  if {$gated_net eq "NULL"} continue
  set sinks {}
  foreach iterm [$gated_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  if {[llength $sinks] < 2} continue
  if {![has_capture_sink $sinks]
      && ([[$gate findITerm CLK] getNet] eq $root_net || [sink_span $sinks] <= $::env(RPC_GATE_SPAN))} continue
  set groups [split_spread $sinks $::env(RPC_GATE_GROUP) $::env(RPC_GATE_SPAN)]
  if {[llength $groups] < 2} continue
  incr spread_gates
  set index 0
  foreach group $groups {
    lassign [sink_centre $group] x y
    if {$index == 0} {
      $gate setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    } else {
      set copy [odb::dbInst_create $block $gate_master "[$gate getName]_part_$index"]
      foreach pin {CLK GATE SCE} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set copy_net [clock_net "[$gated_net getName]_part_$index"]
      [$copy findITerm GCLK] connect $copy_net
      foreach sink $group {
        $sink disconnect
        $sink connect $copy_net
      }
      $copy setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
      $copy setPlacementStatus PLACED
      set fence [odb::dbStringProperty_find $gate bank_fence]
      if {$fence ne "NULL"} {
        odb::dbStringProperty_create $copy bank_fence [$fence getValue]
      }
      incr spread_copies
    }
    incr index
  }
}
puts "spread gates split: $spread_gates, copies added: $spread_copies"
source $::env(PRE_LEGALIZE_TCL)

# MACRO CLOCK PINS
# The tree builder put the partitions on an H-tree with the clock gates and
# then delayed every register to match their views' latency (rpc-7). The
# partitions' and banks' clock pins leave the net and are fed from trunks
# and bank taps below.
set clock_net [[$block findBTerm core_clk] getNet]
set partition_pins {}
set bank_pins [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "sky130_sram_2kbyte_1rw1r_32x512_8"} {
    regexp {u_bank_(\d+)\W+u_sram$} [$inst getName] -> bank
    foreach pin {clk0 clk1} {
      set iterm [$inst findITerm $pin]
      $iterm disconnect
      dict lappend bank_pins $bank $iterm
    }
  } elseif {$master eq "dalyra_probe"} {
    set iterm [$inst findITerm core_clk]
    $iterm disconnect
    lappend partition_pins $iterm
  }
}

# BANK TAPS
# Each bank's fence gets taps for the sinks on its port 0 side and for those
# on its dout1 side, the SRAM's clock pins among them, at most
# RPC_BANK_TAP_SINKS sinks a tap: with the capture gate copies spread along
# the edge, one tap a side drove about 750 um of half perimeter, and the
# registers at its far ends took 0.16 to 0.25 ns of slew at tt on rpc-59's
# first tree. The capture registers' gate copies drive their registers
# directly.
set targets {}
foreach entry [dict get $plan fences] {
  set fence [dict get $entry name]
  set bank [dict get $entry bank]
  set sram [$block findInst "u_bank_$bank/u_sram"]
  set sram_box [$sram getBBox]
  set middle [expr {([$sram_box yMin] + [$sram_box yMax]) / 2}]
  set halves [dict create low {} high {}]
  foreach iterm [concat [$clock_net getITerms] [dict get $bank_pins $bank]] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set property [odb::dbStringProperty_find $inst bank_fence]
    if {$inst ne $sram && ($property eq "NULL" || [$property getValue] ne $fence)} continue
    lassign [$iterm getAvgXY] found x y
    dict lappend halves [expr {$y < $middle ? "low" : "high"}] $iterm
  }
  foreach side {low high} {
    set sinks [dict get $halves $side]
    if {[llength $sinks] == 0} continue
    set part 0
    foreach group [split_sinks $sinks $::env(RPC_BANK_TAP_SINKS)] {
      set tap [clock_tap clktap_bank_${bank}_$side[expr {$part ? "_$part" : ""}] $group]
      odb::dbStringProperty_create $tap bank_fence $fence
      lappend targets $tap
      incr part
    }
  }
}

# REGION TAPS
# The rest of the top's sinks are split into compact groups, each within one
# clock area, and the tree builder builds only the trees below these taps.
set region_sinks [dict create]
foreach iterm [$clock_net getITerms] {
  if {[$iterm isInputSignal]} {
    dict lappend region_sinks [clock_area $iterm] $iterm
  }
}
set region_nets {}
set index 0
foreach area $::clock_areas {
  if {![dict exists $region_sinks $area]} continue
  foreach group [split_sinks [dict get $region_sinks $area] $::env(RPC_CLOCK_REGION_SINKS)] {
    set tap [clock_tap clktap_region_$index $group]
    lappend targets $tap
    lappend region_nets [[$tap findITerm X] getNet]
    incr index
  }
}
set tree_nets [lmap net $region_nets { $net getName }]
foreach gate [$block getInsts] {
  if {![string match "*dlclkp*" [[$gate getMaster] getName]]} continue
  set clock_in [[$gate findITerm CLK] getNet]
  if {[lsearch -exact $region_nets $clock_in] >= 0} {
    lappend tree_nets [[[$gate findITerm GCLK] getNet] getName]
  }
}

# ROOT BUFFER
# The port drives one buffer at the pin, which drives the trunks.
set root_x [expr {[[[$block findBTerm core_clk] getBBox] xCenter] / double($dbu)}]
set root_y [expr {$core_y1 - 8.0}]
set root [clock_buffer clkroot_core_clk $root_x $root_y]
set root_net [clock_net clkroot_net_core_clk]
[$root findITerm A] connect $clock_net
[$root findITerm X] connect $root_net

# TRUNKS
# Every partition pin and tap gets a chain of its own, one buffer each
# segment, so that no trunk buffer drives more than one segment. The root
# drives a row of head buffers beside it, and each head the first buffers of
# up to four chains. At ss a clkbuf_16 with its segment of wire costs about
# 0.6 ps a micron whatever the segment's length (rpc-25), so the segment is
# as long as the clock slew allows. A chain runs level through the north region to the
# corridor nearest its end (the west strip, the centre gap or the east
# strip, the only places beside the column with rows), down the corridor and
# level again to its end.
set segment $::env(RPC_CLOCK_SEGMENT)
set north_y [expr {($column_y1 + $core_y1) / 2.0}]
set gap_x [expr {($column_x0 + $column_x1) / 2.0}]
set west_x ""
set east_x ""
foreach entry [dict get $plan regions] {
  if {[string match "strip_*" [dict get $entry name]]} {
    lassign [dict get $entry box] x0 y0 x1 y1
    set centre [expr {($x0 + $x1) / 2.0}]
    if {$centre < $column_x0} {
      set west_x $centre
    } else {
      set east_x $centre
    }
  }
}

proc corridor_x {x} {
  upvar column_x0 column_x0 column_x1 column_x1 west_x west_x east_x east_x gap_x gap_x
  if {$x < $column_x0} {
    return $west_x
  } elseif {$x > $column_x1} {
    return $east_x
  }
  return $gap_x
}

# The partitions' chains start at the root itself, because their pins are
# the farthest sinks from it and carry the partition's own tree behind them.
set ends {}
foreach iterm $partition_pins {
  lappend ends [[$iterm getInst] getName] $iterm
}
foreach tap $targets {
  lappend ends [$tap getName] [$tap findITerm A]
}
set root_chains [llength $partition_pins]
set chains_per_head 4
set chain_count [expr {[llength $ends] / 2 - $root_chains}]
set head_count [expr {int(ceil(double($chain_count) / $chains_per_head))}]
set head_nets {}
for {set index 0} {$index < $head_count} {incr index} {
  set head [clock_buffer clkhead_$index [expr {$root_x + 6.0 * ($index - $head_count / 2.0)}] [expr {$root_y - 12.0}]]
  [$head findITerm A] connect $root_net
  set net [clock_net clkhead_net_$index]
  [$head findITerm X] connect $net
  lappend head_nets $net
}

set chain 0
foreach {name input} $ends {
  lassign [$input getAvgXY] found x y
  set x [expr {$x / double($dbu)}]
  set y [expr {$y / double($dbu)}]
  if {$chain < $root_chains} {
    set head_net $root_net
    set start_x [expr {$root_x + 6.0 * ($chain - $root_chains / 2.0)}]
    set start_y [expr {$root_y - 36.0}]
  } else {
    set head [expr {($chain - $root_chains) / $chains_per_head}]
    set head_net [lindex $head_nets $head]
    set start_x [expr {$root_x + 6.0 * ($head - $head_count / 2.0)}]
    set start_y [expr {$root_y - 24.0}]
  }
  set start [clock_buffer clkchain_${chain}_0 $start_x $start_y]
  [$start findITerm A] connect $head_net
  set net [clock_net clkchain_${chain}_net_0]
  [$start findITerm X] connect $net
  set column_x [corridor_x $x]
  set path [list $start_x $start_y $start_x $north_y $column_x $north_y $column_x $y $x $y]
  if {$y > $north_y} {
    set path [list $start_x $start_y $start_x $y $x $y]
  }
  set net [trunk_chain clkchain_$chain $net $path $segment]
  $input connect $net
  puts "$name: chain of [expr {[llength [lsearch -all -glob [lmap inst $::trunk_buffers {$inst getName}] clkchain_${chain}_*]]}] buffers"
  incr chain
}
# TREE BUILDER
# Only the trees below the region taps are built. Without the list the tree
# builder would buffer the trunks again.
set ::env(CTS_ARGS) "$::env(CTS_ARGS) -clk_nets {$tree_nets}"
