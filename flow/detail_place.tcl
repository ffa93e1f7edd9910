# CHANNEL KEEP-OUTS
# The density limits in the channels steer global placement only. Detailed placement takes
# them for full blockages and moves every cell out of the channels, up to 1.4 mm from the
# SRAM pins, so they are removed before the cells are legalized.
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
  }
}
