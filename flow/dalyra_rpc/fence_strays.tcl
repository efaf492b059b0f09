package require json

# Repair and the tree place buffers on the Steiner path of a net, over the
# banks and in the channels between them, where no row is within the
# legalizer's reach (rpc-25: DPL-0036 on over 1,000 repeaters). A buffer on a
# bank's own net inside its fence joins the fence. Every other cell over a
# bank or partition, in a fence or in a channel's rowless middle is moved to
# the nearest point beside them, and the legalizer takes it from there.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set plan_channel [open $::env(RPC_FLOORPLAN_JSON)]
set plan [json::json2dict [read $plan_channel]]
close $plan_channel

proc fence_of {inst} {
  set property [odb::dbStringProperty_find $inst bank_fence]
  return [expr {$property eq "NULL" ? "" : [$property getValue]}]
}

proc centre_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc inside {x y box} {
  lassign $box x0 y0 x1 y1
  return [expr {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1}]
}

# FENCES
set fences {}
foreach entry [dict get $plan fences] {
  set name [dict get $entry name]
  set sram [$block findInst "u_bank_[dict get $entry bank]/u_sram"]
  set boxes [lmap box [dict get $entry boxes] { lmap value $box { expr {round($value * $dbu)} } }]
  lappend fences $name $sram $boxes
}

proc fence_at {x y fences} {
  foreach {name sram boxes} $fences {
    foreach box $boxes {
      if {[inside $x $y $box]} {
        return [list $name $sram]
      }
    }
  }
  return ""
}

proc on_bank_net {inst fence sram} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $sram || ($other_inst ne $inst && [fence_of $other_inst] eq $fence)} {
        return 1
      }
    }
  }
  return 0
}

# OWN BUFFERS
# A chain of buffers from a bank cell or pin joins link by link.
set candidates {}
foreach inst [$block getInsts] {
  if {[fence_of $inst] ne "" || [[$inst getMaster] isBlock] || [$inst isFixed]} continue
  if {![regexp {__(clk)?(buf|inv|dlygate|clkdly|dlclkp|sdlclkp)} [[$inst getMaster] getName]]} continue
  set found [fence_at {*}[centre_of $inst] $fences]
  if {$found ne ""} {
    lappend candidates $inst {*}$found
  }
}
set joined 0
for {set round 0} {$round < 20 && [llength $candidates] > 0} {incr round} {
  set left {}
  foreach {inst fence sram} $candidates {
    if {[on_bank_net $inst $fence $sram]} {
      odb::dbStringProperty_create $inst bank_fence $fence
      incr joined
    } else {
      lappend left $inst $fence $sram
    }
  }
  if {[llength $left] == [llength $candidates]} break
  set candidates $left
}

# KEEP-OUTS
set keepouts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach {name sram boxes} $fences {
  lappend keepouts {*}$boxes
}
foreach box [dict get $plan blockages] {
  lappend keepouts [lmap value $box {expr {round($value * $dbu)}}]
}

proc kept_out {x y keepouts} {
  foreach box $keepouts {
    if {[inside $x $y $box]} {
      return $box
    }
  }
  return ""
}

# Step out of the box that holds the point, across each of its four sides,
# and on out of any box met there, keeping the nearest free point.
proc nearest_free {x y keepouts margin} {
  set best ""
  foreach direction {left right down up} {
    set point_x $x
    set point_y $y
    for {set step 0} {$step < 8} {incr step} {
      set box [kept_out $point_x $point_y $keepouts]
      if {$box eq ""} break
      lassign $box x0 y0 x1 y1
      switch $direction {
        left { set point_x [expr {$x0 - $margin}] }
        right { set point_x [expr {$x1 + $margin}] }
        down { set point_y [expr {$y0 - $margin}] }
        up { set point_y [expr {$y1 + $margin}] }
      }
    }
    if {[kept_out $point_x $point_y $keepouts] ne ""} continue
    set distance [expr {abs($point_x - $x) + abs($point_y - $y)}]
    if {$best eq "" || $distance < [lindex $best 2]} {
      set best [list $point_x $point_y $distance $direction]
    }
  }
  return $best
}

# MOVES
# Cells that leave at the same place of a keep-out's side are set out one
# behind another, 4 um apart, so that they do not pile up on one spot at a
# channel mouth (rpc-25: 80% of the area of 100 um bins beside the west
# banks), up to 100 um out.
set core [$block getCoreArea]
set moved 0
set spot_count [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst isFixed] || ![$inst isPlaced]} continue
  lassign [centre_of $inst] x y
  set fence [fence_of $inst]
  if {$fence ne ""} {
    set found [fence_at $x $y $fences]
    if {$found ne "" && [lindex $found 0] eq $fence} continue
  }
  if {[kept_out $x $y $keepouts] eq ""} continue
  set free [nearest_free $x $y $keepouts 2000]
  if {$free eq ""} {
    error "no free point beside [$inst getName]"
  }
  lassign $free free_x free_y distance direction
  set spot [list $direction [expr {round($free_x / 10000.0)}] [expr {round($free_y / 10000.0)}]]
  set count [expr {[dict exists $spot_count $spot] ? [dict get $spot_count $spot] : 0}]
  dict set spot_count $spot [expr {$count + 1}]
  if {$count > 0} {
    set step [expr {2000 + 4000 * min($count, 25)}]
    set spread [nearest_free $x $y $keepouts $step]
    if {$spread ne "" && [lindex $spread 3] eq $direction} {
      lassign $spread free_x free_y
    }
  }
  set box [$inst getBBox]
  set new_x [expr {max([$core xMin], min([$core xMax] - [$box getDX], $free_x - [$box getDX] / 2))}]
  set new_y [expr {max([$core yMin], min([$core yMax] - [$box getDY], $free_y - [$box getDY] / 2))}]
  $inst setLocation $new_x $new_y
  incr moved
}
puts "bank fences: $joined buffers joined, $moved cells moved out of banks, fences and channels"

# FENCED LEGALIZATION
# The fences are regions only for one legalization without the tie cells'
# padding, since the detailed placer crashed on regions with padding (signal
# 11 in checkPadding, rpc-25). A second legalization then gives the tie cells
# their padding. In rpc-26 that second pass, run without the regions, moved 6
# to 64 repair buffers a fence back into the side boxes, onto the free sites
# beside the SRAM pins. It now runs with the fences' cells held and a hard
# placement blockage over each fence box, which the legalizer keeps free.
# Both go again afterwards, so the caller's own legalization finds every cell
# legal.
set regions {}
foreach {name sram boxes} $fences {
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  foreach box $boxes {
    odb::dbBox_create $region {*}$box
  }
  set group [odb::dbGroup_create $region $name]
  lappend regions $region $group
}
foreach inst [$block getInsts] {
  set fence [fence_of $inst]
  if {$fence ne ""} {
    [$block findGroup $fence] addInst $inst
  }
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
detailed_placement
foreach {region group} $regions {
  odb::dbGroup_destroy $group
  odb::dbRegion_destroy $region
}

set held {}
foreach inst [$block getInsts] {
  if {[fence_of $inst] ne "" && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
set blockages {}
foreach {name sram boxes} $fences {
  foreach box $boxes {
    lappend blockages [odb::dbBlockage_create $block {*}$box]
  }
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
foreach blockage $blockages {
  odb::dbBlockage_destroy $blockage
}
foreach inst $held {
  $inst setPlacementStatus PLACED
}
set strays 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst isFixed] || ![$inst isPlaced] || [fence_of $inst] ne ""} continue
  if {[fence_at {*}[centre_of $inst] $fences] ne ""} {
    incr strays
  }
}
puts "bank fences: $strays cells of other logic in the fences after legalization"
