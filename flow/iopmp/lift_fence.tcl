# the fence has served global placement, and repair and legalization move cells only locally, so it is lifted here
# to let port and repair buffers stand inside the south block
set block [ord::get_db_block]
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

source $::env(FLOW_COMMON)/connect.tcl

# spare cells along the spine and in the south block, fixed before legalization
source $::env(FLOW_COMMON)/spares.tcl

# chains by location, once every flop has its place
source $::env(FLOW_COMMON)/scan_stitch.tcl
