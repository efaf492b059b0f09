# ANTENNA DIODES AT THE PARTITIONS' EDGES
# A partition's abstract states no metal, so check_antennas at the top does
# not see the partition's own wiring on a net that crosses its edge. On a
# net that a partition drives, that wiring joins the top's gates on the
# pin's own layer (met3), where the partition's driver, joined only through
# a higher metal, does not protect them: in the GDS of rpc-61 eight top
# gates on partition outputs stood at 447 to 1,522 against the met3 side
# area rule of 400 while check_antennas passed. Every gate that a partition
# drives therefore gets a diode beside it, joined through the gate's own
# lower layers, and every partition input pin a diode just outside the
# partition's edge. A sky130_fd_sc_hd__diode_2 raises the met3 limit to
# about 2,700.
#
# block_diode_sites lists the points that still lack a diode within
# BLOCK_DIODE_REACH um on the same net; place_block_diodes puts one at each
# and returns them unlegalized. The global routing stage places them ahead
# of routing (flow/dalyra_rpc/grt_stage.tcl), and the closing ECO's first
# antenna run adds those that the ECOs' new gates need
# (flow/dalyra_rpc/route_close_antennas.tcl).

set ::block_diode_cell sky130_fd_sc_hd__diode_2
set ::block_diode_reach [expr {[info exists ::env(BLOCK_DIODE_REACH)] ? $::env(BLOCK_DIODE_REACH) : 10.0}]

proc block_diode_is_diode {inst} {
  return [expr {[[$inst getMaster] getType] eq "CORE_ANTENNACELL"}]
}

# The point of a partition input pin, moved out across the partition edge
# that it is on, where the top's cells stand.
proc block_diode_pin_point {iterm} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set step [expr {round(3.0 * $dbu)}]
  set box [[$iterm getInst] getBBox]
  lassign [$iterm getAvgXY] ok x y
  if {!$ok} {
    error "partition edge diodes: pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no shape"
  }
  set gaps [list [expr {$x - [$box xMin]}] [expr {[$box xMax] - $x}] [expr {$y - [$box yMin]}] [expr {[$box yMax] - $y}]]
  switch [lsearch -exact $gaps [tcl::mathfunc::min {*}$gaps]] {
    0 { set x [expr {[$box xMin] - $step}] }
    1 { set x [expr {[$box xMax] + $step}] }
    2 { set y [expr {[$box yMin] - $step}] }
    3 { set y [expr {[$box yMax] + $step}] }
  }
  return [list $x $y]
}

proc block_diode_has_diode {net x y reach} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![block_diode_is_diode $inst] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    set dx [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x)}]
    set dy [expr {abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
    if {$dx + $dy <= $reach} {
      return 1
    }
  }
  return 0
}

# Each site: net, x, y (dbu), the pin that it protects, and the bank fence
# that the diode joins ("" for none).
proc block_diode_sites {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {round($::block_diode_reach * $dbu)}]
  set sites {}
  set seen [dict create]
  foreach part [$block getInsts] {
    if {[[$part getMaster] getName] ne "dalyra_probe"} continue
    foreach iterm [$part getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      set pin "[$part getName]/[[$iterm getMTerm] getName]"
      if {[$iterm isInputSignal]} {
        lassign [block_diode_pin_point $iterm] x y
        if {![block_diode_has_diode $net $x $y $reach]} {
          lappend sites [list $net $x $y $pin ""]
        }
        continue
      }
      if {![$iterm isOutputSignal]} continue
      # The gates that the partition drives: every input on the net, a
      # macro's pin too.
      foreach load [$net getITerms] {
        set inst [$load getInst]
        if {$inst eq $part || ![$load isInputSignal] || [block_diode_is_diode $inst]} continue
        set key "[$inst getName]/[[$load getMTerm] getName]"
        if {[dict exists $seen $key]} continue
        dict set seen $key 1
        if {[[$inst getMaster] isBlock]} {
          lassign [block_diode_pin_point $load] x y
        } else {
          lassign [$load getAvgXY] ok x y
          if {!$ok} {
            set box [$inst getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
          }
        }
        if {![block_diode_has_diode $net $x $y $reach]} {
          set fence [odb::dbStringProperty_find $inst bank_fence]
          lappend sites [list $net $x $y $key [expr {$fence eq "NULL" ? "" : [$fence getValue]}]]
        }
      }
    }
  }
  return $sites
}

# Puts a diode at each site and returns the new instances, placed but not
# legalized.
proc place_block_diodes {sites} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::block_diode_cell]
  if {$master eq "NULL"} {
    error "partition edge diodes: no master $::block_diode_cell"
  }
  set made {}
  foreach site $sites {
    lassign $site net x y pin fence
    set name [format "block_diode_%d" [incr ::block_diode_index]]
    while {[$block findInst $name] ne "NULL"} {
      set name [format "block_diode_%d" [incr ::block_diode_index]]
    }
    set inst [odb::dbInst_create $block $master $name]
    [$inst findITerm DIODE] connect $net
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
    if {$fence ne ""} {
      odb::dbStringProperty_create $inst bank_fence $fence
    }
    lappend made $inst
  }
  puts "partition edge diodes: [llength $made] diodes put in on [llength [lsort -unique [lmap site $sites { [lindex $site 0] getName }]]] nets"
  return $made
}
set ::block_diode_index 0
