# GUIDES HIDDEN FROM THE REPAIR OF A ROUTED DATABASE
# Where a routed database has guides, the resizer's buffering builds a net's
# tree from the global router's routes, and in a process that loads the
# database those routes come from the saved guides
# (global_route -start_incremental). Built so, the trees do not reach every
# pin: the routed repair of rpc-50, resumed from its saved database, warned
# 83 times that it could not buffer a driver (RSZ-0075) and then stopped on
# RSZ-0074 on net12872 (driver wire12877/X, three loads). With that net
# routed again in global routing the repair ran on, but buffered nothing and
# left setup at ss at -2.062 ns, where the same repair in the process that
# had made the database reached -0.565 ns (rpc-49). With the guides taken
# off, the resizer buffers on Steiner trees, as in placement: on the same
# database and extraction it reached -0.007 ns with 42 buffers and no
# warning (study of rpc-50).
#
# route_guides_hide takes every net's guides off and returns them;
# route_guides_restore puts them back on each net that still exists and
# still has wires. The nets that the repair changed have lost their wires
# (route_repair_settle), and a global routing of the level, which routes the
# nets without wires only, gives them new guides.
proc route_guides_hide {} {
  # The global router's state is set up from the guides before they come off.
  # In rpc-51 the repair, run on a database whose guides had been taken off
  # without this, stopped on a segmentation fault in the router's database
  # callback (GlobalRouter::addDirtyNet, from a resized cell's nets); the
  # study that reached -0.007 ns had asked for the router's routes first.
  puts "route guides: global routes before [grt::have_routes]"
  set saved {}
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    set guides [$net getGuides]
    if {[llength $guides] == 0} {
      continue
    }
    set list {}
    foreach guide $guides {
      set box [$guide getBox]
      lappend list [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
        [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
      incr count
    }
    dict set saved [$net getName] $list
    $net clearGuides
  }
  puts "route guides: $count guides of [dict size $saved] nets taken off for the repair; global routes after [grt::have_routes]"
  return $saved
}

proc route_guides_restore {saved} {
  set block [ord::get_db_block]
  set nets 0
  set skipped 0
  dict for {name list} $saved {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL" || [llength [$net getGuides]] > 0} {
      incr skipped
      continue
    }
    foreach guide $list {
      lassign $guide layer via x0 y0 x1 y1 congested jumper term
      set new [odb::dbGuide_create $net $layer $via [odb::new_Rect $x0 $y0 $x1 $y1] $congested]
      $new setIsJumper $jumper
      $new setIsConnectedToTerm $term
    }
    incr nets
  }
  puts "route guides: guides put back on $nets nets; $skipped nets without wires or gone are left to global routing"
}

# Guides for the nets without wires: a global routing of the level
# (ROUTE_REPAIR_GRT_LAYERS_TCL sets its layers) routes those nets alone and
# takes the wires of the others as blockages. A net without wires and without
# guides after it stops the stage.
proc route_guides_route {args} {
  if {[info exists ::env(ROUTE_REPAIR_GRT_LAYERS_TCL)]} {
    source $::env(ROUTE_REPAIR_GRT_LAYERS_TCL)
  }
  grt_with_open_macros {
    global_route {*}$args
  }
  set unguided 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1
        && [llength [$net getGuides]] == 0} {
      incr unguided
    }
  }
  if {$unguided > 0} {
    error "route guides: $unguided nets without wires have no guides after global routing"
  }
}
