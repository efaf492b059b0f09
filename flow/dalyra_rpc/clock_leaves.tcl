# CLOCK LEAF SPLIT
# Sourced by the routed repair (ROUTE_REPAIR_ECO_TCL, flow/common/
# route_repair.tcl) after its antenna passes and before its rounds, on
# placement estimates; the routed repair legalizes and routes the result.
# In signoff-rpc-3 (rpc-29) 703 of the top's clock pins were over the 150 ps
# slew limit at tt. 512 of them sat behind the sixteen bank capture gates,
# each of which drives its 32 registers unbuffered across both of its bank's
# side boxes (u_bank_4/_117_: 843 um, 1,347 ps); the rest sat on leaf nets
# of the region trees and on three top-level gates, whose sinks the tree
# builder had clustered by count over up to 1,920 um.
# Every net that drives register clock pins and gives any of them more than
# RPC_LEAF_SLEW (ns, slow corner, placement estimates) is split: its loads are
# clustered, nearest first, into groups of at most RPC_LEAF_SINKS loads
# within RPC_LEAF_SPAN um (half perimeter).
# A buffer whose loads are mostly in a bank fence joins that fence, as repair
# buffers do in flow/dalyra_rpc/fence_strays.tcl.
set leaf_slew [expr {[info exists ::env(RPC_LEAF_SLEW)] ? $::env(RPC_LEAF_SLEW) : 0.2}]
set leaf_sinks [expr {[info exists ::env(RPC_LEAF_SINKS)] ? $::env(RPC_LEAF_SINKS) : 12}]
set leaf_span [expr {[info exists ::env(RPC_LEAF_SPAN)] ? $::env(RPC_LEAF_SPAN) : 150}]
set ::leaf_small sky130_fd_sc_hd__clkbuf_4
set ::leaf_large sky130_fd_sc_hd__clkbuf_8

proc leaf_box {members} {
  set xs [lmap m $members { lindex $m 1 }]
  set ys [lmap m $members { lindex $m 2 }]
  return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
    [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
}

proc leaf_perimeter {members} {
  lassign [leaf_box $members] x0 y0 x1 y1
  return [expr {($x1 - $x0) + ($y1 - $y0)}]
}

# Agglomerative clustering: the pair whose union has the smallest half
# perimeter merges first, while the union keeps within both limits.
proc leaf_clusters {members limit span} {
  set clusters [lmap m $members { list $m }]
  while {1} {
    set best ""
    set count [llength $clusters]
    for {set i 0} {$i < $count} {incr i} {
      for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
        set union [concat [lindex $clusters $i] [lindex $clusters $j]]
        if {[llength $union] > $limit} continue
        set perimeter [leaf_perimeter $union]
        if {$perimeter > $span} continue
        if {$best eq "" || $perimeter < [lindex $best 0]} {
          set best [list $perimeter $i $j]
        }
      }
    }
    if {$best eq ""} break
    lassign $best perimeter i j
    set union [concat [lindex $clusters $i] [lindex $clusters $j]]
    set clusters [lreplace $clusters $j $j]
    set clusters [lreplace $clusters $i $i $union]
  }
  return $clusters
}

proc leaf_fence {members} {
  set counts [dict create]
  foreach m $members {
    set property [odb::dbStringProperty_find [[sta::sta_to_db_pin [lindex $m 0]] getInst] bank_fence]
    if {$property ne "NULL"} {
      dict incr counts [$property getValue]
    }
  }
  set best ""
  dict for {fence count} $counts {
    if {$count * 2 > [llength $members] && $best eq ""} {
      set best $fence
    }
  }
  return $best
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# NETS
# Collected first, since the buffers change the nets. The timer's names are
# used throughout: the database escapes the brackets in register names.
set nets [dict create]
foreach pin [all_registers -clock_pins] {
  set net [get_nets -quiet -of_objects $pin]
  if {[llength $net] == 1} {
    dict set nets [get_full_name $net] 1
  }
}
set targets {}
dict for {name unused} $nets {
  set net [get_nets $name]
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
  # A net driven by a port is left to the tree. Its other loads (clock gates,
  # SRAM and partition clock pins) go with the registers into the clusters.
  if {[llength $drivers] != 1} continue
  set worst 0.0
  foreach pin $loads {
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $worst} {
      set worst $slew
    }
  }
  set members {}
  foreach pin $loads {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    lappend members [list $pin $x $y]
  }
  if {$worst <= $leaf_slew} continue
  lappend targets $name [sta::sta_to_db_pin [lindex $drivers 0]] $members $worst
}

# Each cluster but the one nearest the driver gets a copy of the driver, fed
# from the same inputs, so that the split adds no stage to the tree. A net
# whose loads make one cluster away from its driver gets a clock buffer
# beside them instead.
# Tried on rpc-29's routed database at ss, with the kit's extraction for the
# nets left alone and placement estimates for the edited ones:
# - buffers after each driver: the bank capture registers went up to
#   6.367 ns of insertion (placement estimates for all nets);
# - copies, clusters of 12 loads within 150 um (kept): register clock pins
#   over 0.2 ns of slew 730 -> 104; over the 5.5 ns insertion limit 438 ->
#   486, latest 5.979 -> 6.011 ns, since the copies load the nets above;
# - copies, 16 loads within 250 um: 290 pins over 0.2 ns, 501 over 5.5 ns;
# - trunk nets split as well: 1,253 over 5.5 ns, latest 7.108 ns.
# The insertion limit needs a shorter trunk, not leaf edits (rpc_closure).
proc leaf_place {inst x y} {
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

proc leaf_move {cluster net} {
  foreach m $cluster {
    set iterm [sta::sta_to_db_pin [lindex $m 0]]
    $iterm disconnect
    $iterm connect $net
  }
}

proc leaf_centre {cluster} {
  lassign [leaf_box $cluster] x0 y0 x1 y1
  return [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
}

proc leaf_buffer {driver cluster index} {
  set block [ord::get_db_block]
  set cell [expr {[llength $cluster] > 6 ? $::leaf_large : $::leaf_small}]
  set name "clkleaf_$index"
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
  set new_net [odb::dbNet_create $block ${name}_net]
  $new_net setSigType CLOCK
  [$buffer findITerm A] connect [$driver getNet]
  [$buffer findITerm X] connect $new_net
  leaf_move $cluster $new_net
  leaf_place $buffer {*}[leaf_centre $cluster]
  set fence [leaf_fence $cluster]
  if {$fence ne ""} {
    odb::dbStringProperty_create $buffer bank_fence $fence
  }
  lappend ::leaf_new $buffer
}

set ::leaf_new {}
set added 0
set copied 0
set split 0
foreach {net driver members worst} $targets {
  set clusters [leaf_clusters $members $leaf_sinks [expr {$leaf_span * $dbu}]]
  lassign [$driver getAvgXY] found dx dy
  set source [$driver getInst]
  if {[llength $clusters] == 1} {
    lassign [leaf_centre [lindex $clusters 0]] cx cy
    if {abs($cx - $dx) + abs($cy - $dy) < $leaf_span * $dbu} continue
    leaf_buffer $driver [lindex $clusters 0] [incr added]
    incr split
    puts [format "clock leaves: %s (%d loads, worst slew %.3f ns) buffered at its loads" $net [llength $members] $worst]
    continue
  }
  # The cluster nearest the driver stays on it.
  set keyed {}
  foreach cluster $clusters {
    lassign [leaf_centre $cluster] cx cy
    lappend keyed [list [expr {abs($cx - $dx) + abs($cy - $dy)}] $cluster]
  }
  set keyed [lsort -integer -index 0 $keyed]
  set index 0
  foreach entry [lrange $keyed 1 end] {
    set cluster [lindex $entry 1]
    lassign [leaf_centre $cluster] cx cy
    set name "[$source getName]_leaf_[incr index]"
    set copy [odb::dbInst_create $block [$source getMaster] $name]
    foreach iterm [$source getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
    }
    set new_net [odb::dbNet_create $block ${name}_net]
    $new_net setSigType CLOCK
    [$copy findITerm [[$driver getMTerm] getName]] connect $new_net
    leaf_move $cluster $new_net
    leaf_place $copy $cx $cy
    lappend ::leaf_new $copy
    incr copied
  }
  incr split
  puts [format "clock leaves: %s (%d loads, worst slew %.3f ns) split into %d groups" \
    $net [llength $members] $worst [llength $clusters]]
}
puts "clock leaves: $split nets split, $copied driver copies and $added buffers added"

# LEGALIZATION
# The new cells are legalized here, with every other cell held and without
# the bank fences as regions, and then held themselves. With the fences as
# regions (flow/dalyra_rpc/fence_strays.tcl, run by each later
# legalization), copies of a bank's capture gate stopped the legalizer
# (DPL-0017 on a capture register of bank 5, rpc-29's routed database).
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $::leaf_new $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
foreach inst $::leaf_new {
  $inst setPlacementStatus LOCKED
}

# The top's other edit on the routed database: delay cells on the AXI inputs
# for hold in shift (flow/dalyra_rpc/axi_input_delay.tcl).
source [file join [file dirname [info script]] axi_input_delay.tcl]
