# The strip regions guide global placement only. Repair buffers outside their
# groups land inside them, where the legalizer cannot place them, so the
# regions are removed before legalization.
set block [ord::get_db_block]
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

source $::env(RPC_COMMON_DIR)/legalize.tcl

# REPEATER PADDING
# repair_design puts a repeater on a long net at each side of a bank that the
# net crosses, and since the channels between banks have no rows, the
# repeaters of every net through a channel are legalized at its two mouths.
# In rpc-18 the 75 um of the centre gap beside bank 4 held cells on 85 to
# 105% of its area (x 1,575 to 1,650 um, y 950 to 1,325 um), nearly all of
# them repeaters (wire*, 16,180 in the design), and detailed routing left
# 5,271 of its 11,655 violations of round 5 there, nearly all shorts on met1
# and met2. Four sites on each side of every repeater halve the cell and pin
# density of those piles. Spreading the repeaters by an incremental global
# placement instead (rpc-20) moved them off their nets: the repair then
# added 11,994 more, and setup fell from -4.281 to -12.294 ns.
set repeaters [concat [get_cells -quiet wire*] [get_cells -quiet */wire*]]
set odb_repeaters 0
foreach inst [$block getInsts] {
  if {[string match wire* [lindex [split [$inst getName] /] end]]} {
    incr odb_repeaters
  }
}
if {[llength $repeaters] != $odb_repeaters} {
  error "repeater padding: the timer finds [llength $repeaters] repeaters and the database $odb_repeaters"
}
# The padding holds for this legalization only: at a row's end a few
# repeaters cannot keep it (3 in rpc-21's first try, which failed the flow's
# placement check), and the legalizations after the tree and the repairs
# would push new cells away from their nets.
set_placement_padding -instances $repeaters -left 4 -right 4
puts "repeater padding: 4 sites on each side of $odb_repeaters repeaters"
detailed_placement
set_placement_padding -instances $repeaters -left 0 -right 0
