# LEGALIZATION IN THE ROUTED REPAIR
# flow/common/route_repair.tcl legalizes only new and changed cells (it
# locks the rest, route_settle.tcl), and at the top those must keep out of
# the banks' fences, the macros and the channels' rowless middles as in
# placement: flow/dalyra_rpc/fence_strays.tcl moves them out, lets buffers
# on a bank's own nets join its fence, and legalizes with the fences as
# regions. The clock leaf edit (flow/dalyra_rpc/clock_leaves.tcl) legalizes
# its driver copies itself, without the fences, and leaves them locked; in
# rpc-29r 12 of them stood in the fences of banks 3, 4 and 5 (the floorplan
# check). A locked cell inside a fence that the floorplan check counts as
# other logic there (not of that bank's wrapper, and no tap, diode, fill or
# decap cell) is set free here, so that fence_strays.tcl moves it out like
# any other, and locked again after.
package require json
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set plan_channel [open $::env(RPC_FLOORPLAN_JSON)]
set fence_boxes {}
foreach entry [dict get [json::json2dict [read $plan_channel]] fences] {
  foreach box [dict get $entry boxes] {
    lappend fence_boxes [dict get $entry bank] [lmap value $box { expr {round($value * $dbu)} }]
  }
}
close $plan_channel
set freed {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "LOCKED" || [[$inst getMaster] isBlock]
      || [odb::dbStringProperty_find $inst bank_fence] ne "NULL"
      || [regexp {tapvpwrvgnd|fill|decap|diode} [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach {bank fence} $fence_boxes {
    lassign $fence x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      if {![string match "u_bank_$bank/*" [$inst getName]]} {
        $inst setPlacementStatus PLACED
        lappend freed $inst
      }
      break
    }
  }
}
puts "routed repair legalization: [llength $freed] locked cells of other logic set free in the bank fences"
source [file join $::env(RPC_FLOW_DIR) fence_strays.tcl]
foreach inst $freed {
  $inst setPlacementStatus LOCKED
}
