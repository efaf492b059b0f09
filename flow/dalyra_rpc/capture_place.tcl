# CAPTURE REGISTERS AT THE SRAM PINS
# Each SRAM data output drives one capture register, and the SRAM's view
# allows it 27.56 fF. Placed by the global placer anywhere in its bank's
# fence, a capture register could stand hundreds of microns from its pin,
# with repeaters between. Before global placement, each capture register is
# set in the nearest free place of the fence rows along its pin's edge, with
# its D pin level with the SRAM pin, and held there (FIRM) for the rest of
# the flow. It takes the widest cell of its footprint first, since the
# placement repair sizes these registers up for the wires that they drive,
# and a held cell sized up in place overlapped the tap cells beside it. A
# data output that does not drive exactly one register's D pin stops the
# run.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set sram_master $::env(RPC_CAPTURE_SRAM)
# Rows searched on each side of the pin's edge, and the reach along a row.
set row_reach 3
set x_reach [expr {round(60.0 * $dbu)}]

proc placed {inst} {
  return [expr {[$inst getPlacementStatus] ni {NONE UNPLACED}}]
}

# Rows by their bottom edge, each with the taken spans along it.
set rows {}
foreach row [$block getRows] {
  lappend rows $row
}
set taken [dict create]
foreach inst [$block getInsts] {
  if {![placed $inst] || [[$inst getMaster] getType] eq "BLOCK"} {
    continue
  }
  set box [$inst getBBox]
  dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}

# The widest cell of a master's footprint, the same name with another
# drive strength.
proc widest {master} {
  if {![regexp {^(.*_)\d+$} [$master getName] -> base]} {
    return $master
  }
  set best $master
  foreach lib [[ord::get_db] getLibs] {
    foreach other [$lib getMasters] {
      if {[regexp "^[string map {. \\.} $base]\\d+\$" [$other getName]] && [$other getWidth] > [$best getWidth]} {
        set best $other
      }
    }
  }
  return $best
}

proc is_free {taken y x1 x2} {
  if {![dict exists $taken $y]} {
    return 1
  }
  foreach span [dict get $taken $y] {
    lassign $span a b
    if {$x1 < $b && $x2 > $a} {
      return 0
    }
  }
  return 1
}

proc in_region {inst x1 y1 x2 y2} {
  set group [$inst getGroup]
  if {$group eq "NULL" || [$group getRegion] eq "NULL"} {
    return 0
  }
  foreach box [[$group getRegion] getBoundaries] {
    if {$x1 >= [$box xMin] && $x2 <= [$box xMax] && $y1 >= [$box yMin] && $y2 <= [$box yMax]} {
      return 1
    }
  }
  return 0
}

set count 0
set worst 0
set errors {}
foreach sram [$block getInsts] {
  if {[[$sram getMaster] getName] ne $sram_master} {
    continue
  }
  set macro [$sram getBBox]
  set pins {}
  foreach iterm [$sram getITerms] {
    set name [[$iterm getMTerm] getName]
    if {![regexp {^dout[01]\[\d+\]$} $name]} {
      continue
    }
    set net [$iterm getNet]
    set loads {}
    if {$net ne "NULL"} {
      foreach load [$net getITerms] {
        if {$load ne $iterm && [$load isInputSignal]} {
          lappend loads $load
        }
      }
    }
    if {[llength $loads] != 1 || [[[lindex $loads 0] getMTerm] getName] ne "D"} {
      lappend errors "[$sram getName]/$name: [llength $loads] loads, not one register's D pin"
      continue
    }
    set pin [$iterm getBBox]
    lappend pins [list [expr {([$pin xMin] + [$pin xMax]) / 2}] [expr {([$pin yMin] + [$pin yMax]) / 2}] $name [lindex $loads 0]]
  }
  foreach entry [lsort -integer -index 0 $pins] {
    lassign $entry pin_x pin_y name load
    set reg [$load getInst]
    set master [widest [$reg getMaster]]
    if {$master ne [$reg getMaster]} {
      $reg swapMaster $master
      set load [$reg findITerm D]
    }
    set width [$master getWidth]
    set d_box [[lindex [[$load getMTerm] getMPins] 0] getBBox]
    set d_offset [expr {([$d_box xMin] + [$d_box xMax]) / 2}]
    set top [expr {abs($pin_y - [$macro yMax]) < abs($pin_y - [$macro yMin])}]
    set edge [expr {$top ? [$macro yMax] : [$macro yMin]}]
    # Rows beside the edge, nearest first.
    set near {}
    foreach row $rows {
      set box [$row getBBox]
      if {[$box xMin] > $pin_x + $x_reach || [$box xMax] < $pin_x - $x_reach} {
        continue
      }
      if {$top && [$box yMin] >= $edge} {
        lappend near [list [expr {[$box yMin] - $edge}] $row]
      } elseif {!$top && [$box yMax] <= $edge} {
        lappend near [list [expr {$edge - [$box yMax]}] $row]
      }
    }
    set best {}
    foreach item [lrange [lsort -integer -index 0 $near] 0 [expr {$row_reach - 1}]] {
      lassign $item gap row
      set box [$row getBBox]
      set site [[$row getSite] getWidth]
      set origin [$box xMin]
      set height [expr {[$box yMax] - [$box yMin]}]
      set want [expr {$pin_x - $d_offset}]
      set start [expr {$origin + round(double($want - $origin) / $site) * $site}]
      for {set step 0} {$step * $site <= $x_reach} {incr step} {
        foreach x [list [expr {$start + $step * $site}] [expr {$start - $step * $site}]] {
          if {$x < [$box xMin] || $x + $width > [$box xMax]} {
            continue
          }
          set cost [expr {abs($x + $d_offset - $pin_x) + $gap}]
          if {$best ne "" && $cost >= [lindex $best 0]} {
            continue
          }
          if {[is_free $taken [$box yMin] $x [expr {$x + $width}]]
              && [in_region $reg $x [$box yMin] [expr {$x + $width}] [$box yMax]]} {
            set best [list $cost $x [$box yMin] [$row getOrient] $width]
          }
        }
        if {$best ne "" && $step * $site > [lindex $best 0]} {
          break
        }
      }
    }
    if {$best eq ""} {
      lappend errors "[$sram getName]/$name: no free place for [$reg getName] within $row_reach rows"
      continue
    }
    lassign $best cost x y orient
    $reg setOrient $orient
    $reg setLocation $x $y
    $reg setPlacementStatus FIRM
    odb::dbStringProperty_create $reg capture_pin "[$sram getName]/$name"
    dict lappend taken $y [list $x [expr {$x + $width}]]
    incr count
    if {$cost > $worst} {
      set worst $cost
    }
  }
}
if {[llength $errors] > 0} {
  foreach line $errors {
    puts "capture_place: $line"
  }
  error "capture_place: [llength $errors] SRAM data outputs without a placed capture register"
}
if {$count == 0} {
  error "capture_place: no $sram_master data output found"
}
puts [format "capture_place: %d capture registers held at their SRAM pins, farthest %.2f um from its pin" \
  $count [expr {double($worst) / $dbu}]]
