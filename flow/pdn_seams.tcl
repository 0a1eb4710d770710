# M8 seams at the macros' edges
# A macro grid's M8 straps line up with the core grid's (flow/pdn.tcl), but the core grid
# stops its straps 0.04 um short of each macro grid, so a strap ends tip to tip with its
# continuation over the macro. The deck wants more room between the ends of wide shapes than
# that, and a via stack's pad at such an end makes a step that breaks the minimum-step rule.
# Each such gap is closed with a piece of strap of the same width, which makes one strap.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set seam_limit [expr {round(1.0 * $dbu)}]
set m8 [[$block getDataBase] getTech]
set m8 [$m8 findLayer M8]
set closed 0
foreach name {VDD VSS} {
  set net [$block findNet $name]
  set swire [lindex [$net getSWires] 0]
  set straps {}
  foreach swire_of_net [$net getSWires] {
    foreach box [$swire_of_net getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $m8 && [$box getWireShapeType] eq "STRIPE"} {
        lappend straps [list [$box yMin] [$box yMax] [$box xMin] [$box xMax]]
      }
    }
  }
  set previous {}
  foreach strap [lsort -integer -index 0 [lsort -integer -index 2 $straps]] {
    lassign $strap y0 y1 x0 x1
    if {[llength $previous] == 4} {
      lassign $previous py0 py1 px0 px1
      set gap [expr {$x0 - $px1}]
      if {$py0 == $y0 && $py1 == $y1 && $gap > 0 && $gap < $seam_limit} {
        odb::dbSBox_create $swire $m8 $px1 $y0 $x0 $y1 STRIPE
        incr closed
      }
    }
    set previous $strap
  }
}
puts "pdn seams: $closed gaps between M8 straps closed"
