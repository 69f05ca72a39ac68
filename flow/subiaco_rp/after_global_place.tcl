# After global placement: the scan enable tree, and the density limit of the south band goes. The
# limit has shaped global placement; the taps under it would fail the legality check of detailed
# placement.

source $::env(FLOW_DIR)/scan_enable_tree.tcl

foreach blockage [[ord::get_db_block] getBlockages] {
  if { [$blockage getMaxDensity] > 0 } {
    odb::dbBlockage_destroy $blockage
  }
}
