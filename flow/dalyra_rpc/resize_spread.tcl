# SPREADING THE PLACEMENT REPAIR'S BUFFERS (POST_RESIZE_TCL)
# The placement repair adds its buffers (16,855 on 4,036 nets in rpc-44)
# after global placement has packed the cells to PLACE_DENSITY. Parallel
# nets get their repeaters at the same places, so they pile up where a bus
# leaves a region: by the north-west corner of read port 0's region, 226
# repeaters, among them those of its return buses, stood in a square of
# 100 um, and 25 um bins
# there held up to 102% of their area in cells (rpc-44's databases). The
# detailed router left most of its violations there from its tenth round on
# (rpc-45: 187 of 253 after round 15), and routes it again in every antenna
# and ECO pass. Global placement therefore runs once more from the repaired
# placement, without an initial placement, so that the repeaters spread to
# the density target before legalization: on rpc-44's repaired placement the
# bins of that pile came to 37% to 67%.
# The cells of the bank fences stay where they were: spread as well, they
# left the fences no room for the global routing stage's repair (DPL-0017 at
# u_bank_5/port0_rdata[25], rpc-46). The repair runs again on the spread
# placement, since the moves lengthen some of its nets: the global routing
# stage counted 4,504 slew and 463 capacitance pins over their limits before
# its repair, against 2,639 and 290 without the second placement (rpc-46,
# rpc-44).
# The fences' cells are put back afterwards rather than held: held, they left
# their regions no cell to place, and global placement diverged (GPL-0304).
set spread_held {}
foreach inst [[ord::get_db_block] getInsts] {
  set group [$inst getGroup]
  if {$group eq "NULL"} continue
  set region [$group getRegion]
  if {$region eq "NULL" || [$region getRegionType] ne "EXCLUSIVE"} continue
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  lappend spread_held [list $inst {*}[$inst getLocation]]
}
global_placement -skip_initial_place \
  -density [place_density_with_lb_addon] \
  -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
  -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
  -min_phi_coef $::env(MIN_PLACE_STEP_COEF) \
  -max_phi_coef $::env(MAX_PLACE_STEP_COEF)
foreach held $spread_held {
  lassign $held inst x y
  $inst setLocation $x $y
}
puts "resize spread: [llength $spread_held] cells of the bank fences put back"
estimate_parasitics -placement
repair_design_helper
