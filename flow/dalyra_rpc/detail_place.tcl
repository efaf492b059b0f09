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
