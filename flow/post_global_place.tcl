# eco band soft again
# Detailed placement refuses the row taps inside a partial blockage.
set block [ord::get_db_block]
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft] && [$blockage getMaxDensity] < 100.0 && [$blockage getInstance] eq "NULL"} {
    odb::dbBlockage_destroy $blockage
  }
}
foreach box $::eco_band_boxes {
  [odb::dbBlockage_create $block {*}$box] setSoft
}

source $::env(PROJECT_DIR)/flow/port_buffers.tcl
source $::env(PROJECT_DIR)/flow/scan_stitch.tcl
