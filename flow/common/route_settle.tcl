# LEGALIZING AND ROUTING AGAIN WHAT THE ROUTED REPAIR CHANGED
# flow/common/route_repair.tcl sources this file. A snapshot of every cell
# comes before an edit; afterwards route_repair_settle legalizes the cells
# that are new or changed and takes the wires off the nets that they touch.

# Each cell's master and place, to tell new and changed cells afterwards.
proc route_repair_snapshot {} {
  set before {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $before
}

# Legalizes the cells that are new or changed since the snapshot, and takes
# the wires off every signal and clock net that they touch, and off the nets
# in extra_nets, for the router to route again. Returns the number of those
# nets. A level whose cells must keep out of areas of its own names the
# legalization in ROUTE_REPAIR_LEGALIZE_TCL (the top's bank fences); the
# default is the detailed placer alone.
proc route_repair_settle {before {extra_nets {}}} {
  set block [ord::get_db_block]
  # Only new and resized cells may move in legalization.
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  if {[info exists ::env(ROUTE_REPAIR_LEGALIZE_TCL)]} {
    source $::env(ROUTE_REPAIR_LEGALIZE_TCL)
  } else {
    source [file join $::route_repair_dir tie_padding.tcl]
    detailed_placement
  }
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  global_connect

  # CHANGED NETS
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
        dict set changed [$net getName] $net
      }
    }
  }
  foreach net $extra_nets {
    dict set changed [$net getName] $net
  }
  foreach net [dict values $changed] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  return [dict size $changed]
}
