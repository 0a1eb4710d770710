# sram clock pins
# The tree builder would put the SRAMs on a tree of their own, balanced apart from the
# registers. Their clock pins are taken off the clock before the tree is built, and
# post_cts.tcl hangs them on the register tree at an early enough point.
set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]
set ::sram_clock_pins {}
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend ::sram_clock_pins [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
  }
}
foreach entry $::sram_clock_pins {
  lassign $entry name pin
  [[$block findInst $name] findITerm $pin] disconnect
}
puts "pre cts: [llength $::sram_clock_pins] sram clock pins taken off clk"
if {[llength $::sram_clock_pins] == 0} {
  error "pre cts: no sram clock pin on clk"
}

# root buffer
# The tree is built below a buffer fixed at the die centre, so that its branches to the
# two halves of the die are alike. The port's wire runs to it from the north edge.
set die [$block getDieArea]
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set root [odb::dbInst_create $block [[ord::get_db] findMaster $::env(CLOCK_ROOT_BUFFER)] clock_root_buffer]
set x [expr {[$core xMin] + round(([$die xCenter] - [$core xMin]) / double([$site getWidth])) * [$site getWidth]}]
set y [expr {[$core yMin] + round(([$die yCenter] - [$core yMin]) / double([$site getHeight])) * [$site getHeight]}]

# a shorter die puts its centre inside the tower band, so the root then goes to the first
# row below the macro over the centre. The flow drops the floorplan's settings before this
# stage, MACRO_ROWS_HALO_Y among them, so that row is found among the rows, which end at the
# macro halos.
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock] && [$box xMin] <= $x && $x <= [$box xMax] && [$box yMin] <= $y && $y <= [$box yMax]} {
    set below ""
    foreach row [$block getRows] {
      set row_box [$row getBBox]
      if {[$row_box xMin] <= $x && $x < [$row_box xMax] && [$row_box yMax] <= [$box yMin]
          && ($below eq "" || [$row_box yMin] > $below)} {
        set below [$row_box yMin]
      }
    }
    if {$below eq ""} {
      error "pre cts: no row below [$inst getName] at the die centre"
    }
    set y $below
  }
}
$root setLocation $x $y
$root setPlacementStatus PLACED
set root_net [odb::dbNet_create $block clk_root]
$root_net setSigType CLOCK

# A spare flop on clk is dont-touch, which bars any change of its pins, so the mark is
# lifted for the move alone. The tree builder takes such sinks as they are.
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $iterm disconnect
  $iterm connect $root_net
  $inst setDoNotTouch $held
}
[$root findITerm A] connect $clock_net
[$root findITerm Y] connect $root_net
detailed_placement
$root setPlacementStatus FIRM
lassign [$root getLocation] x y
puts [format "pre cts: root buffer at (%.1f, %.1f) um" [expr {$x / double([$block getDbUnitsPerMicron])}] \
  [expr {$y / double([$block getDbUnitsPerMicron])}]]
