set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
set centre [expr {($core_left + $core_right) / 2}]

# macros by engine
set banks [dict create]
set contexts [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  switch [[$inst getMaster] getName] {
    fakeram7_256x256 {
      if {![regexp {g_engine\\?\[(\d+)\\?\]\.u_engine\.u_bank([01])\.u_ram$} $name -> engine bank]} {
        error "macros: tower bank $name has no engine and bank in its name"
      }
      dict set banks $engine $bank $inst
    }
    fakeregfile_64x64 {
      if {![regexp {g_engine\\?\[(\d+)\\?\]\.u_engine\.u_context\.u_ram$} $name -> engine]} {
        error "macros: context table $name has no engine in its name"
      }
      dict set contexts $engine $inst
    }
  }
}
set engines [lsort -integer [dict keys $banks]]

# tower band
# one band flush with the north edge. Each engine's banks face each other across a 20 um
# channel, pins inward: the west bank mirrored, the east bank as drawn. Engines 0 and 1 lie
# west of the centre, so the centre falls on the pin-free backs of engine 1's east bank and
# engine 2's west bank, where the through bus crosses the band on M5 and M7.
set channel 20.0
set bank_master [[dict get $banks 0 0] getMaster]
set bank_width [expr {double([$bank_master getWidth]) / $dbu}]
set bank_height [expr {double([$bank_master getHeight]) / $dbu}]
set engine_width [expr {2 * $bank_width + $channel}]
set band_left [expr {$centre - 2 * $engine_width}]
set band_bottom [expr {$core_top - $bank_height}]
if {$band_left < $core_left || $band_left + [llength $engines] * $engine_width > $core_right} {
  error "macros: the band of [llength $engines] engines does not fit the core"
}
# place_macro puts the pins on tracks, which can lift a bank past the core's edge by a part
# of a track, so the band steps down one M4 track at a time until every bank fits.
set fits 0
while {!$fits} {
  set fits 1
  foreach engine $engines {
    foreach bank {0 1} {
      [dict get $banks $engine $bank] setPlacementStatus UNPLACED
    }
  }
  foreach engine $engines {
    set left [expr {$band_left + $engine * $engine_width}]
    place_macro -macro_name [[dict get $banks $engine 0] getName] -location [list $left $band_bottom] -orientation MY
    place_macro -macro_name [[dict get $banks $engine 1] getName] \
      -location [list [expr {$left + $bank_width + $channel}] $band_bottom] -orientation R0
    foreach bank {0 1} {
      if {[[[dict get $banks $engine $bank] getBBox] yMax] > [$core yMax]} {
        set fits 0
      }
    }
  }
  if {!$fits} {
    set band_bottom [expr {$band_bottom - 0.048}]
  }
}

# context tables
# each sits south of its engine's channel, a little below the band so that the channel's
# mouth stays open for the search control.
set context_gap 5.4
foreach engine $engines {
  set inst [dict get $contexts $engine]
  set width [expr {double([[$inst getMaster] getWidth]) / $dbu}]
  set height [expr {double([[$inst getMaster] getHeight]) / $dbu}]
  set x [expr {$band_left + $engine * $engine_width + $bank_width + ($channel - $width) / 2}]
  set y [expr {$band_bottom - $context_gap - $height}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0

  # CONTEXT_TABLE_HALO (um) keeps cells that far off the table's sides and bottom, where the
  # channel's wires turn around it
  if {[info exists ::env(CONTEXT_TABLE_HALO)] && $::env(CONTEXT_TABLE_HALO) > 0} {
    set halo $::env(CONTEXT_TABLE_HALO)
    set box [$inst getBBox]
    odb::dbBlockage_create $block \
      [expr {[$box xMin] - round($halo * $dbu)}] [expr {[$box yMin] - round($halo * $dbu)}] \
      [expr {[$box xMax] + round($halo * $dbu)}] [$box yMax]
  }
}

# east end of the band
# EAST_BANK_KEEPOUT (width and height in um) keeps cells out of the corner east of
# the band's last bank, from the north edge down. Logic placed there talks to the channel
# west of that bank, and its wires then cross the bank in the narrow row between the bank and
# the north edge.
if {[info exists ::env(EAST_BANK_KEEPOUT)] && $::env(EAST_BANK_KEEPOUT) ne ""} {
  lassign $::env(EAST_BANK_KEEPOUT) keepout_width keepout_height
  set band_right [expr {$band_left + [llength $engines] * $engine_width}]
  odb::dbBlockage_create $block \
    [expr {round($band_right * $dbu)}] [expr {round(($core_top - $keepout_height) * $dbu)}] \
    [expr {round(($band_right + $keepout_width) * $dbu)}] [expr {round($core_top * $dbu)}]
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# low-density band
# the eco moves the 577 through-bus outputs to the eastern third of the south edge and
# reroutes them along it, so a strip 25 um high from the register stage to the east end of
# the eco pin group is left to the eco. It is a soft blockage, which global placement keeps
# out of and later repair may still use. A partial one would put the row taps inside it,
# which detailed placement refuses.
set band_height 25.0
set eco_group_end [expr {$core_left + 2 * ($core_right - $core_left) / 3 + 40.0}]
set strip [odb::dbBlockage_create $block \
  [expr {round(($centre - 20.0) * $dbu)}] [expr {round($core_bottom * $dbu)}] \
  [expr {round($eco_group_end * $dbu)}] [expr {round(($core_bottom + $band_height) * $dbu)}]]
$strip setSoft
