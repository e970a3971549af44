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

# the entry regions (ENTRY_REGIONS=1) guided global placement alone; they go here, so that legalization,
# the clock tree and the repairs can put their cells in them
set removed {}
foreach region [$block getRegions] {
  if {[string match entries_* [$region getName]]} {
    lappend removed [$region getName]
    foreach group [$region getGroups] {
      odb::dbGroup_destroy $group
    }
    odb::dbRegion_destroy $region
  }
}
if {[llength $removed] > 0} {
  puts "detail place: regions [join $removed {, }] removed"
}
