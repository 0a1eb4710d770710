set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# areas
# flops are counted at the size of their scan twins, which replace them right after the
# floorplan, so that the outline holds the scan design at the target utilization.
set macro_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> size flavour]} {
    set master [$db findMaster SDFHx${size}_ASAP7_75t_$flavour]
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# site grid
foreach lib [$db getLibs] {
  foreach candidate [$lib getSites] {
    if {[$candidate getName] eq $::env(PLACE_SITE)} {
      set site_width [expr {double([$candidate getWidth]) / $dbu}]
      set row_height [expr {double([$candidate getHeight]) / $dbu}]
    }
  }
}

# outline
# A frozen outline is given as CORE_SIZE (width and height in um). Until then the core
# follows from the target utilization and aspect ratio, with long edges north and south.
if {[info exists ::env(CORE_SIZE)] && $::env(CORE_SIZE) ne ""} {
  lassign $::env(CORE_SIZE) core_width core_height
} else {
  set core_area [expr {($macro_area + $cell_area) * 100.0 / $::env(CORE_UTILIZATION_TARGET)}]
  set core_width [expr {sqrt($core_area * $::env(CORE_ASPECT))}]
  set core_height [expr {$core_width / $::env(CORE_ASPECT)}]
}
set core_width [expr {round($core_width / $site_width) * $site_width}]
set core_height [expr {round($core_height / $row_height) * $row_height}]
set margin [expr {round($::env(CORE_MARGIN_UM) / $row_height) * $row_height}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
puts [format "floorplan: macros %.0f um2, cells %.0f um2 with scan, core %.2f x %.2f um, %.1f%% full" \
  $macro_area $cell_area $core_width $core_height \
  [expr {100.0 * ($macro_area + $cell_area) / ($core_width * $core_height)}]]
