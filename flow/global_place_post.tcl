# After global placement: the hotspot blockage goes (place_blockage.tcl),
# then the scan chains are stitched by location.
set hotspot_block [ord::get_db_block]
foreach blockage [$hotspot_block getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
  }
}
source $::env(FLOW_DIR)/scan_stitch.tcl
