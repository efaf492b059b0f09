# A tie cell abutting some cells (o21ai_0, and3_1) breaks npc.2, so it is kept
# one site away from its neighbours at every legalisation.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# A level's own step ahead of each legalization.
if {[info exists ::env(PRE_LEGALIZE_TCL)]} {
  source $::env(PRE_LEGALIZE_TCL)
}
