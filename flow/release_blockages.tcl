# PARTIAL BLOCKAGES
# The density caps of flow/slices.tcl steer global placement only. The sliced registers under them
# would fail the placement check, so they are removed before legalisation.
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
  }
}
