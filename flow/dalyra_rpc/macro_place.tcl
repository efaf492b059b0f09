package require json

set channel [open $::env(RPC_FLOORPLAN_JSON)]
set plan [json::json2dict [read $channel]]
close $channel
set block [ord::get_db_block]

proc place_planned {inst entry} {
  lassign [dict get $entry box] x y
  place_macro -macro_name [$inst getName] -location [list $x $y] \
    -orientation [dict get $entry orient] -exact
  puts "placed [$inst getName] ([[$inst getMaster] getName]) at $x $y [dict get $entry orient]"
}

# BANKS
set banks {}
foreach entry [dict get $plan banks] {
  dict set banks [dict get $entry bank] $entry
}
set placed_banks 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sky130_sram_2kbyte_1rw1r_32x512_8"} {
    continue
  }
  if {![regexp {u_bank_(\d+)\W+u_sram$} [$inst getName] -> bank] || ![dict exists $banks $bank]} {
    error "SRAM [$inst getName] has no place in the floorplan"
  }
  place_planned $inst [dict get $banks $bank]
  incr placed_banks
}

# PARTITIONS
set probes {}
foreach entry [dict get $plan probes] {
  dict set probes [dict get $entry index] $entry
}
set placed_probes 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "dalyra_probe"} {
    continue
  }
  if {![regexp {^u_probe_(\d+)$} [$inst getName] -> index] || ![dict exists $probes $index]} {
    error "partition [$inst getName] has no place in the floorplan"
  }
  place_planned $inst [dict get $probes $index]
  incr placed_probes
}

if {$placed_banks != [dict size $banks] || $placed_probes != [dict size $probes]} {
  error "placed $placed_banks of [dict size $banks] banks and $placed_probes of [dict size $probes] partitions"
}

# PLACEMENT REGIONS
# Each strip registers every port of its partition on the top side, and the
# partition's port budgets count on those registers sitting beside its port
# edge. Left free, the placer drew the strips towards the middle of the column.
set dbu [$block getDbUnitsPerMicron]
foreach entry [dict get $plan regions] {
  set name [dict get $entry name]
  set members {}
  foreach inst [$block getInsts] {
    foreach prefix [dict get $entry instances] {
      if {[string match "$prefix/*" [$inst getName]]} {
        lappend members $inst
        break
      }
    }
  }
  if {[llength $members] == 0} {
    error "region $name: no cells of [dict get $entry instances]"
  }
  if {[dict exists $entry beside]} {
    set linked 0
    foreach iterm [[$block findInst [dict get $entry beside]] getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      foreach other [$net getITerms] {
        if {[lsearch -exact $members [$other getInst]] >= 0} {
          incr linked
          break
        }
      }
    }
    if {$linked == 0} {
      error "region $name: [dict get $entry instances] does not connect to [dict get $entry beside]"
    }
  }
  lassign [lmap value [dict get $entry box] {expr {round($value * $dbu)}}] x1 y1 x2 y2
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $x1 $y1 $x2 $y2
  set group [odb::dbGroup_create $region $name]
  foreach inst $members {
    $group addInst $inst
  }
  puts "region $name: [llength $members] cells of [dict get $entry instances]"
}

# CHANNELS
# Rows are cut out of the channels between banks, so that no cell lands
# there. Placement blockages would serve too, but the global placer counts
# every blockage against each region's area and diverges.
proc cut_row_span {block row x1 x2} {
  set box [$row getBBox]
  set site [$row getSite]
  set width [$site getWidth]
  set name [$row getName]
  set orient [$row getOrient]
  set y [$box yMin]
  set pieces {}
  if {[$box xMin] < $x1} {
    lappend pieces [list [$box xMin] [expr {($x1 - [$box xMin]) / $width}]]
  }
  if {[$box xMax] > $x2} {
    set start [expr {[$box xMin] + (($x2 - [$box xMin] + $width - 1) / $width) * $width}]
    lappend pieces [list $start [expr {([$box xMax] - $start) / $width}]]
  }
  odb::dbRow_destroy $row
  set index 0
  foreach piece $pieces {
    lassign $piece x count
    if {$count > 0} {
      odb::dbRow_create $block ${name}_$index $site $x $y $orient HORIZONTAL $count $width
    }
    incr index
  }
}

foreach box [dict get $plan blockages] {
  lassign [lmap value $box {expr {round($value * $dbu)}}] x1 y1 x2 y2
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMax] > $y1 && [$row_box yMin] < $y2 && [$row_box xMax] > $x1 && [$row_box xMin] < $x2} {
      cut_row_span $block $row $x1 $x2
    }
  }
}
puts "rows cut out of [llength [dict get $plan blockages]] bank channels"

# BANK FENCES
# The region holds the fence's cells in global placement. The detailed
# placer crashed on the regions with the tie cells' padding (signal 11 in
# checkPadding, rpc-25), so the regions are removed before legalization and
# each cell keeps its fence as a property, by which later stages find it.
# A bank's capture registers, their clock gates and the registers that enable
# them go to an exclusive region in rows beside the SRAM pins, since the
# SRAM's outputs can drive only the register at the pin. The collar muxes stay
# outside: in the fence each would bring both of its inputs, shared with the
# other banks, through the channel mouths, where one output wire to the pin
# served before.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

foreach entry [dict get $plan fences] {
  set bank [dict get $entry bank]
  set sram [$block findInst "u_bank_$bank/u_sram"]
  if {$sram eq "NULL"} {
    error "fence [dict get $entry name]: no SRAM u_bank_$bank/u_sram"
  }
  set members [dict create]
  foreach iterm [$sram getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL"} continue
    foreach load [$net getITerms] {
      if {[$load isInputSignal]} {
        dict set members [$load getInst] 1
      }
    }
  }
  foreach inst [dict keys $members] {
    set gate [driver_of [[$inst findITerm CLK] getNet]]
    if {$gate ne "" && [string match "*dlclkp*" [[$gate getMaster] getName]]} {
      dict set members $gate 1
    }
  }
  foreach inst [$block getInsts] {
    if {[string match "u_bank_${bank}/read*_sampled*" [$inst getName]]} {
      dict set members $inst 1
    }
  }

  set region [odb::dbRegion_create $block [dict get $entry name]]
  $region setRegionType EXCLUSIVE
  foreach box [dict get $entry boxes] {
    lassign [lmap value $box {expr {round($value * $dbu)}}] x1 y1 x2 y2
    odb::dbBox_create $region $x1 $y1 $x2 $y2
  }
  set group [odb::dbGroup_create $region [dict get $entry name]]
  foreach inst [dict keys $members] {
    $group addInst $inst
    odb::dbStringProperty_create $inst bank_fence [dict get $entry name]
  }
  puts "fence [dict get $entry name]: [dict size $members] cells"
}
