# Open the macro channels once global placement is done
# The partial blockages keep global placement from filling the channels, but the detailed
# placer treats any blockage as solid, so they are removed before resizing and legalization.
# The room they kept is what later holds the hold buffers on the macro inputs.
set block [ord::get_db_block]
set opened 0
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
    incr opened
  }
}
puts "Channels: $opened partial blockages removed"
