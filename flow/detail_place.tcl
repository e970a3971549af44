# the partial blockages held the spine and the SRAM pin edges at half density through global
# placement; detailed placement rejects the fixed taps under them, so they are removed here
set block [ord::get_db_block]
set removed 0
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
    incr removed
  }
}
puts "detail place: $removed partial blockages removed"
