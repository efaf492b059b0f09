# LEGALIZATION WITH THE ANTENNA DIODES HELD
# The antenna repair at global routing puts each diode beside the gate that
# it protects, and many of those gates are a bank's own logic inside its
# fence. flow/dalyra_rpc/fence_strays.tcl moves every cell of other logic out
# of the fences, diodes too: in rpc-36 the legalization ahead of detailed
# routing moved 2,720 diodes by 101 um on average (1,715 of them more than
# 20 um) and, behind them, 470 other cells by up to 302 um, after global
# routing had routed them where they stood. A diode far from its gate no
# longer protects it and lengthens its net, and the router met pins away from
# their guides. The floorplan check allows diodes in the fences, so the
# legalizations of the global routing stage and of detailed routing hold
# every placed diode where the antenna repair put it.
set block [ord::get_db_block]
set held_diodes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK" && [string match *__diode_* [[$inst getMaster] getName]]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held_diodes $inst
  }
}
puts "diode legalization: [llength $held_diodes] antenna diodes held"
source $::env(RPC_COMMON_DIR)/legalize.tcl
foreach inst $held_diodes {
  $inst setPlacementStatus PLACED
}
