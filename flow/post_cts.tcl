source $::env(PROJECT_DIR)/flow/clock_tree.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# port budgets
# the SDC is read again with the tree built, so that the port delays count from the mean
# clock arrival at the registers.
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# register tree
set tree [clock_tree_walk $block [[$block findBTerm clk] getNet]]
set early_sum 0.0
set early_count 0
foreach sink [dict get $tree sinks] {
  lassign $sink iterm gated
  if {![[[$iterm getInst] getMaster] isBlock]} {
    set early_sum [expr {$early_sum + [get_property [clock_tree_pin $iterm] arrival_min_rise]}]
    incr early_count
  }
}
set register_early [expr {$early_sum / $early_count}]

# sram clock taps
# Each SRAM clock pin gets a buffer of its own at the pin, fed from the latest ungated net
# that still brings the pin SRAM_CLOCK_LEAD ahead of the mean register arrival. The lead
# covers the SRAM's hold with its 10% derate, so that writes meet hold without delay
# cells, and the address paths into the SRAMs carry it as lost setup. The buffer keeps the
# pin and its long wire off the registers of the tapped net. Candidates are tried from the
# latest down, because the wire to the pin, up to the north end of the band, can add more
# than a buffer stage.
set latest [expr {$register_early - $::env(SRAM_CLOCK_LEAD)}]
set taps {}
foreach tap [dict get $tree taps] {
  lassign $tap net driver
  set arrival [get_property [clock_tree_pin $driver] arrival_min_rise]
  if {$arrival <= $latest} {
    lappend taps [list $net $arrival [$driver getBBox]]
  }
}
set taps [lsort -real -decreasing -index 1 $taps]
set buffer_master [[ord::get_db] findMaster $::env(SRAM_CLOCK_BUFFER)]
set core [$block getCoreArea]
set buffer_count 0
foreach entry $::sram_clock_pins {
  lassign $entry name pin
  set iterm [[$block findInst $name] findITerm $pin]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set buffer_name "sram_clock_buffer_$buffer_count"
  incr buffer_count
  set buffer [odb::dbInst_create $block $buffer_master $buffer_name]
  set x [expr {min(max($pin_x, [$core xMin]), [$core xMax] - [$buffer_master getWidth])}]
  set y [expr {min(max($pin_y - [$buffer_master getHeight], [$core yMin]), [$core yMax] - [$buffer_master getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set output_net [odb::dbNet_create $block "${buffer_name}_clk"]
  $output_net setSigType CLOCK
  $iterm disconnect
  $iterm connect $output_net
  foreach buffer_pin [$buffer getITerms] {
    if {[$buffer_pin isOutputSignal]} {
      $buffer_pin connect $output_net
    } elseif {[$buffer_pin isInputSignal]} {
      set buffer_input $buffer_pin
    }
  }
  set chosen ""
  foreach tap $taps {
    lassign $tap net arrival box
    set distance [expr {(abs([$box xCenter] - $pin_x) + abs([$box yCenter] - $pin_y)) / double($dbu)}]
    if {$distance > 300} {
      continue
    }
    $buffer_input connect $net
    estimate_parasitics -placement
    set pin_arrival [get_property [clock_tree_pin $iterm] arrival_min_rise]
    if {$pin_arrival <= $latest} {
      set chosen $net
      break
    }
    $buffer_input disconnect
  }
  if {$chosen eq ""} {
    error "post cts: no clock net within 300 um brings $name/$pin $::env(SRAM_CLOCK_LEAD) ps ahead of the registers"
  }
  puts [format "post cts: %s/%s from %s through %s, early arrival %.1f against %.1f for the registers" \
    $name $pin [$chosen getName] $buffer_name $pin_arrival $register_early]
}

source $::env(PROJECT_DIR)/flow/scan_order.tcl
estimate_parasitics -placement
repair_design

source $::env(PROJECT_DIR)/flow/port_clock.tcl

# repair against the built tree
repair_timing_helper
detailed_placement
check_placement -verbose
