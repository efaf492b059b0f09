# The strip regions and the bank fences guide global placement only. The
# legalizer cannot place repair buffers outside their groups that landed in a
# region, and it crashed on the fences with the tie cells' padding, so every
# region goes before legalization. The fences' cells carry their fence as a
# property, and flow/dalyra_rpc/fence_strays.tcl keeps other cells out of them.
set block [ord::get_db_block]
foreach region [$block getRegions] {
  foreach group [$region getGroups] {
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}

source $::env(RPC_COMMON_DIR)/legalize.tcl
