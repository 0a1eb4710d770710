# eco band during global placement
# The band that the eco keeps along the south edge is a soft blockage, which global
# placement leaves empty. Engine 2's search logic, the queues of engines 2 and 3 and the
# release paths from engines 0 and 1 were then packed into the 34 um between the band and
# the context tables, where the router ran out of horizontal tracks. During global
# placement the band is a partial blockage instead, so that it holds cells at a low density.
set block [ord::get_db_block]
set ::eco_band_boxes {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft] && [$blockage getInstance] eq "NULL"} {
    set box [$blockage getBBox]
    lappend ::eco_band_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    odb::dbBlockage_destroy $blockage
  }
}
if {[llength $::eco_band_boxes] != 1} {
  error "place density: [llength $::eco_band_boxes] soft blockages, one expected"
}
foreach box $::eco_band_boxes {
  set partial [odb::dbBlockage_create $block {*}$box]
  $partial setMaxDensity $::env(ECO_BAND_DENSITY)
}
puts "place density: eco band at $::env(ECO_BAND_DENSITY)% during global placement"
