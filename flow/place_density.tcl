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

# channel density
# CHANNEL_DENSITY (percent) caps the cell density between each engine's two banks during
# global placement, where the read and predecessor registers meet the banks' pins.
if {[info exists ::env(CHANNEL_DENSITY)] && $::env(CHANNEL_DENSITY) ne ""} {
  set bank_boxes [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram7_256x256"
        && [regexp {g_engine\\?\[(\d+)\\?\]\.u_engine\.u_bank([01])\.u_ram$} [$inst getName] -> engine bank]} {
      dict set bank_boxes $engine $bank [$inst getBBox]
    }
  }
  dict for {engine pair} $bank_boxes {
    set west [dict get $pair 0]
    set east [dict get $pair 1]
    set channel [odb::dbBlockage_create $block [$west xMax] [$west yMin] [$east xMin] [$west yMax]]
    $channel setMaxDensity $::env(CHANNEL_DENSITY)
  }
  puts "place density: [dict size $bank_boxes] channels at $::env(CHANNEL_DENSITY)% during global placement"
}
