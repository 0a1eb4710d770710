set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]

# track positions of a layer across the edge, in um
proc tracks {block layer_name axis} {
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  set dbu [$block getDbUnitsPerMicron]
  set positions {}
  foreach position [expr {$axis eq "x" ? [$grid getGridX] : [$grid getGridY]}] {
    lappend positions [expr {double($position) / $dbu}]
  }
  return $positions
}

# ports in bit order
proc bus {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# a row of pins centred on an edge
# successive pins alternate between the two layers, each on every step-th track of its own
# layer, so that the row is dense and every pin still sits on a track.
proc place_row {block names edge centre layers steps} {
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set axis [expr {$edge in {north south} ? "x" : "y"}]
  foreach layer $layers step $steps {
    set positions [tracks $block $layer $axis]
    dict set grid $layer $positions
    set count [expr {([llength $names] + 1) / 2}]
    set pitch [expr {[lindex $positions 1] - [lindex $positions 0]}]
    set first [expr {$centre - ($count - 1) * $step * $pitch / 2}]
    set index 0
    while {[lindex $positions $index] < $first} {
      incr index
    }
    dict set start $layer $index
  }
  set position 0
  foreach name $names {
    set side [expr {$position % 2}]
    set layer [lindex $layers $side]
    set step [lindex $steps $side]
    set index [expr {[dict get $start $layer] + ($position / 2) * $step}]
    set along [lindex [dict get $grid $layer] $index]
    switch $edge {
      north { set location [list $along [expr {double([$die yMax]) / $dbu}]] }
      south { set location [list $along 0.0] }
      west { set location [list 0.0 $along] }
      east { set location [list [expr {double([$die xMax]) / $dbu}] $along] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    incr position
  }
}

# through bus
# input pins centred on the north edge and outputs centred on the south edge, in the same
# order, so that the register stage in the south strip sees a straight bus.
set centre [expr {$die_width / 2}]
set through_in [concat through_in_valid [bus through_in_data 576]]
set through_out [concat through_out_valid [bus through_out_data 576]]
place_row $block $through_in north $centre {M5 M7} {2 2}
place_row $block $through_out south $centre {M5 M7} {2 2}

# core clock, north beside the bus, towards the root buffer at the die centre
place_pin -pin_name clk -layer M5 -location [list [expr {$centre - 22.0}] $die_height] -force_to_die_boundary

# west edge: distributor and apb at the middle, test pins around them
set west [concat \
  rst_n test_mode scan_en [bus scan_in 16] \
  desc_in_valid [bus desc_in_data 96] desc_in_ready \
  pclk presetn apb_psel apb_penable apb_pwrite [bus apb_paddr 12] [bus apb_pwdata 32] \
  [bus apb_prdata 32] apb_pready apb_pslverr \
  [bus scan_out 16]]
set west_centre [expr {$die_height / 2}]
# the pins are placed ahead of the macros, so the band's bottom is taken from the core's top
# and the tallest macro
if {[info exists ::env(WEST_PINS_BELOW_BAND)] && $::env(WEST_PINS_BELOW_BAND)} {
  set band_height 0.0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set band_height [expr {max($band_height, double([[$inst getMaster] getHeight]) / $dbu)}]
    }
  }
  set band_bottom [expr {double([[$block getCoreArea] yMax]) / $dbu - $band_height}]
  set west_centre [expr {$band_bottom / 2}]
}
place_row $block [lreverse $west] west $west_centre {M4 M6} {8 6}

# east edge: release merge at the middle
set east [concat rel_out_valid [bus rel_out_data 104] rel_out_ready]
place_row $block [lreverse $east] east [expr {$die_height / 2}] {M4 M6} {8 6}
