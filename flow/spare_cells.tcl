# state shared with the procedures below
global block db dbu segments row_of rows_by_y row_ys site_width row_height modules runs run_limit flop_clock
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set suffix _ASAP7_75t_R

# module recipe
set recipe {}
foreach word $::env(SPARE_MODULE) {
  lassign [split $word :] cell count
  set master [$db findMaster $cell$suffix]
  if {$master eq "NULL"} {
    error "spare cells: no master $cell$suffix"
  }
  regexp {^([A-Z]+[0-9]*)} $cell -> function
  set function [string tolower $function]
  if {[$master isSequential]} {
    set function flop
  }
  lappend recipe [list $master $function $count]
}
set tie_master [$db findMaster TIELOx1$suffix]

# flip-flop clocks
# With SPARE_FLOP_CLOCK = leaf the clock pin of each spare flop goes on the clk net, which the
# tree builder then hangs on a leaf. Unset, the pin is tied like every other input.
set flop_clock ""
if {[info exists ::env(SPARE_FLOP_CLOCK)] && $::env(SPARE_FLOP_CLOCK) ne ""} {
  if {$::env(SPARE_FLOP_CLOCK) ne "leaf"} {
    error "spare cells: SPARE_FLOP_CLOCK is leaf or unset, not $::env(SPARE_FLOP_CLOCK)"
  }
  set flop_clock [[$block findBTerm clk] getNet]
}

# free row segments
# Rows already end at the macro halos. Tap cells, placed at the floorplan, split them further.
set segments {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict set segments [$row getName] [list [list [$box xMin] [$box xMax]]]
  dict set row_of [$row getName] $row
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

proc occupy {row_name x0 x1} {
  global segments
  set kept {}
  foreach segment [dict get $segments $row_name] {
    lassign $segment s0 s1
    if {$x1 <= $s0 || $x0 >= $s1} {
      lappend kept $segment
      continue
    }
    if {$x0 > $s0} {
      lappend kept [list $s0 $x0]
    }
    if {$x1 < $s1} {
      lappend kept [list $x1 $s1]
    }
  }
  dict set segments $row_name $kept
}

foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED" || [[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$box yMin] < [$row_box yMax] && [$box yMax] > [$row_box yMin]} {
      occupy [$row getName] [$box xMin] [$box xMax]
    }
  }
}

# rows by height
set rows_by_y {}
foreach row [$block getRows] {
  dict lappend rows_by_y [[$row getBBox] yMin] [$row getName]
}
set row_ys [lsort -integer [dict keys $rows_by_y]]

# place a run of cells in one row near x, on the site grid, clear of taps and other spares
proc find_slot {row_name x width} {
  global segments site_width row_of
  set origin [lindex [[dict get $row_of $row_name] getOrigin] 0]
  set best ""
  foreach segment [dict get $segments $row_name] {
    lassign $segment s0 s1
    if {$s1 - $s0 < $width} {
      continue
    }
    set start [expr {min(max($x - $width / 2, $s0), $s1 - $width)}]
    set start [expr {$origin + (($start - $origin + $site_width - 1) / $site_width) * $site_width}]
    if {$start + $width > $s1} {
      continue
    }
    set distance [expr {abs($start + $width / 2 - $x)}]
    if {$best eq "" || $distance < [lindex $best 1]} {
      set best [list $start $distance]
    }
  }
  return $best
}

# A module fills the rows nearest its point, one run of at most SPARE_RUN_UM a row, so that
# it stays compact.
set run_limit [expr {round($::env(SPARE_RUN_UM) * $dbu)}]
set cells {}
foreach entry $recipe {
  lassign $entry master function count
  for {set index 0} {$index < $count} {incr index} {
    lappend cells [list $master $function $index]
  }
}
set input_pins 0
foreach entry $cells {
  foreach mterm [[lindex $entry 0] getMTerms] {
    if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}
        && !($flop_clock ne "" && [$mterm getSigType] eq "CLOCK")} {
      incr input_pins
    }
  }
}
set tie_count [expr {($input_pins + $::env(SPARE_TIE_PINS) - 1) / $::env(SPARE_TIE_PINS)}]
for {set index 0} {$index < $tie_count} {incr index} {
  lappend cells [list $tie_master tie $index]
}
set runs {}
set run {}
set run_width 0
foreach entry $cells {
  set width [[lindex $entry 0] getWidth]
  if {$run_width + $width > $run_limit && [llength $run] > 0} {
    lappend runs $run
    set run {}
    set run_width 0
  }
  lappend run $entry
  incr run_width $width
}
lappend runs $run

proc run_width {run} {
  set width 0
  foreach entry $run {
    incr width [[lindex $entry 0] getWidth]
  }
  return $width
}

# rows nearest to y first, the row holding y at the head
proc rows_near {y} {
  global row_ys row_height
  set order {}
  foreach row_y $row_ys {
    lappend order [list [expr {abs($row_y + $row_height / 2 - $y)}] $row_y]
  }
  set near {}
  foreach pair [lsort -integer -index 0 $order] {
    lappend near [lindex $pair 1]
  }
  return $near
}

set modules {}
proc add_module {x y} {
  global block db dbu runs rows_by_y row_of segments site_width row_ys row_height modules run_limit flop_clock
  set module [llength $modules]
  set placed {}
  set used_rows {}
  foreach run $runs {
    set width [run_width $run]
    set slot ""
    foreach row_y [rows_near $y] {
      if {[expr {abs($row_y - $y)}] > 8 * $row_height} {
        break
      }
      foreach row_name [dict get $rows_by_y $row_y] {
        if {$row_name in $used_rows} {
          continue
        }
        set found [find_slot $row_name $x $width]
        if {$found ne "" && [lindex $found 1] < $run_limit} {
          set slot [list $row_name [lindex $found 0]]
          break
        }
      }
      if {$slot ne ""} {
        break
      }
    }
    if {$slot eq ""} {
      return 0
    }
    lappend placed [list $run {*}$slot]
    lappend used_rows [lindex $slot 0]
  }

  # cells, ties and their nets
  set tie_nets {}
  set instances {}
  foreach entry $placed {
    lassign $entry run row_name start
    set row [dict get $row_of $row_name]
    set row_y [lindex [$row getOrigin] 1]
    foreach cell $run {
      lassign $cell master function index
      set inst [odb::dbInst_create $block $master "spare_${module}_${function}_${index}"]
      $inst setOrient [$row getOrient]
      $inst setLocation $start $row_y
      $inst setPlacementStatus FIRM
      set width [$master getWidth]
      occupy $row_name $start [expr {$start + $width}]
      incr start $width
      if {$function eq "tie"} {
        set net [odb::dbNet_create $block "spare_${module}_low_${index}"]
        [$inst findITerm L] connect $net
        lappend tie_nets $net
      }
      lappend instances $inst
    }
  }
  set pins 0
  foreach inst $instances {
    foreach iterm [$inst getITerms] {
      if {$flop_clock ne "" && [$iterm getSigType] eq "CLOCK"} {
        $iterm connect $flop_clock
      } elseif {[$iterm isInputSignal]} {
        $iterm connect [lindex $tie_nets [expr {$pins / $::env(SPARE_TIE_PINS)}]]
        incr pins
      }
    }
  }

  # repair, resizing and buffer removal leave them alone
  foreach inst $instances {
    $inst setDoNotTouch 1
  }
  foreach net $tie_nets {
    $net setDoNotTouch 1
  }
  lappend modules [list $x $y]
  return 1
}

# lattice
# Points on a centred square lattice of pitch SPARE_PITCH_UM lie within half a pitch of any
# place, by Manhattan distance. Points over a macro find no row and are dropped.
set core [$block getCoreArea]
set pitch [expr {round($::env(SPARE_PITCH_UM) * $dbu)}]
set lattice {}
for {set y [expr {[$core yMin] + $pitch / 4}]} {$y < [$core yMax]} {incr y [expr {$pitch / 2}]} {
  set odd [expr {(($y - [$core yMin] - $pitch / 4) / ($pitch / 2)) % 2}]
  for {set x [expr {[$core xMin] + $pitch / 4 + $odd * $pitch / 2}]} {$x < [$core xMax]} {incr x $pitch} {
    lappend lattice [list $x $y]
  }
}

proc in_rows {x y} {
  global row_of
  dict for {name row} $row_of {
    set box [$row getBBox]
    if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
      return 1
    }
  }
  return 0
}

set lattice_modules 0
foreach point $lattice {
  lassign $point x y
  if {[in_rows $x $y]} {
    incr lattice_modules [add_module $x $y]
  }
}

# A point over a macro moves to the nearest row within half a pitch, such as a channel
# between two tower banks, unless a module already lies within half the reach of there.
set moved_modules 0
set reach [expr {round($::env(SPARE_REACH_UM) * $dbu)}]
foreach point $lattice {
  lassign $point x y
  if {[in_rows $x $y]} {
    continue
  }
  set best ""
  dict for {name row} $row_of {
    set box [$row getBBox]
    set near_x [expr {min(max($x, [$box xMin]), [$box xMax] - 1)}]
    set near_y [expr {min(max($y, [$box yMin]), [$box yMax] - 1)}]
    set distance [expr {abs($near_x - $x) + abs($near_y - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $near_x $near_y]
    }
  }
  lassign $best distance near_x near_y
  if {$distance > $pitch / 2} {
    continue
  }
  set taken 0
  foreach module $modules {
    if {abs([lindex $module 0] - $near_x) + abs([lindex $module 1] - $near_y) < $reach / 2} {
      set taken 1
      break
    }
  }
  if {!$taken} {
    incr moved_modules [add_module $near_x $near_y]
  }
}

# cover the rest
# The rows are sampled every SPARE_SAMPLE_UM in both directions. A sample farther than SPARE_REACH_UM from every
# module gets a module of its own, which covers the channels between the tower banks.
set sample [expr {round($::env(SPARE_SAMPLE_UM) * $dbu)}]
set added 0
set sampled ""
foreach row_y $row_ys {
  if {$sampled ne "" && $row_y - $sampled < $sample && $row_y != [lindex $row_ys end]} {
    continue
  }
  set sampled $row_y
  foreach row_name [dict get $rows_by_y $row_y] {
    set box [[dict get $row_of $row_name] getBBox]
    set y [expr {($row_y + [$box yMax]) / 2}]
    for {set x [$box xMin]} {$x <= [$box xMax]} {incr x $sample} {
      set near 0
      foreach module $modules {
        if {abs([lindex $module 0] - $x) + abs([lindex $module 1] - $y) <= $reach} {
          set near 1
          break
        }
      }
      if {!$near} {
        if {![add_module $x $y]} {
          error "spare cells: no room for a module near ([expr {double($x) / $dbu}], [expr {double($y) / $dbu}])"
        }
        incr added
      }
    }
  }
}

global_connect

# report
set area 0
set count 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    incr count
  }
}
set stream [open $::env(REPORTS_DIR)/spare_modules.tsv w]
puts $stream "module\tx_um\ty_um"
set index 0
foreach module $modules {
  puts $stream [format "%d\t%.2f\t%.2f" $index [expr {double([lindex $module 0]) / $dbu}] [expr {double([lindex $module 1]) / $dbu}]]
  incr index
}
close $stream
puts [format "spare cells: %d modules (%d on the lattice, %d moved off macros, %d added for reach), %d cells, %.1f um2" \
  [llength $modules] $lattice_modules $moved_modules $added $count $area]
if {$flop_clock ne ""} {
  set clocked 0
  foreach iterm [$flop_clock getITerms] {
    if {[string match spare_* [[$iterm getInst] getName]]} {
      incr clocked
    }
  }
  puts "spare cells: $clocked flip-flop clock pins on [$flop_clock getName]"
}
