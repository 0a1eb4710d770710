# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# row geometry
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_height [expr {double([[[lindex [$block getRows] 0] getSite] getHeight]) / $dbu}]

# core grid
# M8 runs parallel to the rails, so every M8 strap lies over rails of both supplies. A
# via stack from M9 down to a rail needs an M8 landing pad clear of the strap, and a
# strap that covers a rail, or comes within the M8 spacing of one, cuts that rail off.
# Each M8 strap is therefore narrow and centred between two rails, and its pitch is a
# whole number of row pairs, so that every strap keeps the same clearance.
set m8_width 0.144
set m8_pitch [expr {54 * $row_height}]
set m8_offset [expr {13.5 * $row_height}]

#
# Each supply's straps are drawn on their own, VSS at the offset and VDD half a pitch above,
# so that a macro grid can draw the same straps from its own origin (below).
set core_y [expr {double([[$block getCoreArea] yMin]) / $dbu}]
proc m8_straps {grid origin_y core_y offset pitch width dbu} {
  # the core grid's strap heights, for a grid whose offsets count from origin_y
  foreach {net shift} [list VSS 0.0 VDD [expr {$pitch / 2}]] {
    set from_origin [expr {fmod($core_y + $offset + $shift - $origin_y, $pitch)}]
    if {$from_origin < 0} {
      set from_origin [expr {$from_origin + $pitch}]
    }
    set from_origin [expr {round($from_origin * $dbu) / double($dbu)}]
    add_pdn_stripe -grid $grid -layer M8 -width $width -pitch $pitch -offset $from_origin -nets $net
  }
}

define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
m8_straps core $core_y $core_y $m8_offset $m8_pitch $m8_width $dbu
# The M9 pitch puts a strap of each supply over every context table, which is only 8.4 um
# wide. Every strap carries a stack to each rail it crosses, which blocks M3 to M8 under it,
# so the straps are kept narrow. The block is fed over the whole of each strap, and its
# width adds nothing to the drop. The stacks' pads on the upright layers M5 and M7 are as
# wide as the row of cuts that fits in the strap, up to M5's maximum of 0.48 um. The deck
# allows neither layer a width that is an even multiple of its minimum (0.024 um on M5,
# 0.032 um on M7). At 0.544 um five cuts gave 0.48 um M5 pads; at 0.456 um four cuts give
# 0.366 um on M5 and 0.374 um on M7.
set m9_width 0.456
add_pdn_stripe -grid core -layer M9 -width $m9_width -pitch 7.2 -offset 1.0 \
  -spacing [expr {3.6 - $m9_width}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch {0.114 0.114}
# pdngen's default cut arrays between M8 and M9 break the deck's cut spacing
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# macro grids
# The SRAMs carry their supplies on horizontal M4 stripes, which the M9 straps reach by
# via stacks. A macro grid takes the core grid's M8 off its macro, so each one carries the
# same M8 straps again. A macro grid's offsets count from its macro's lower edge, which
# lies on no whole pitch of the core grid, so the offsets are taken from that edge: straps
# that miss the core's by a few microns meet them in steps that break the minimum-step rule.
foreach {grid cells} {banks fakeram7_256x256 contexts fakeregfile_64x64} {
  set edges {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $cells} {
      lappend edges [expr {double([[$inst getBBox] yMin]) / $dbu}]
    }
  }
  set edges [lsort -unique -real $edges]
  if {[llength $edges] != 1} {
    error "pdn: the $cells instances stand at [llength $edges] heights ($edges), and one macro grid serves them all"
  }
  define_pdn_grid -name $grid -macro -cells $cells -voltage_domains CORE
  m8_straps $grid [lindex $edges 0] $core_y $m8_offset $m8_pitch $m8_width $dbu
  add_pdn_connect -grid $grid -layers {M4 M9} -cut_pitch {0.114 0.114}
  add_pdn_connect -grid $grid -layers {M8 M9} -cut_pitch {0.114 0.114}
}
