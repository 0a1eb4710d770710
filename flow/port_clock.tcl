# port registers near the mean clock arrival
# The specification holds port registers within 30 ps of the mean register arrival, and
# the tree builder does not: it balances all sinks alike. With PORT_CLOCK_WINDOW set (ps,
# slow corner), each port register farther than that from the mean is moved to another net
# of its own branch of the tree (the same clock gate, or none, and the same polarity) whose
# driver is near and whose arrival brings the register closer to the mean. Each move is
# timed before it is kept. Unset, the step does nothing.
if {![info exists ::env(PORT_CLOCK_WINDOW)] || $::env(PORT_CLOCK_WINDOW) eq ""} {
  return
}
set window $::env(PORT_CLOCK_WINDOW)
set reach [expr {80 * $dbu}]

# the tree's nets by branch: the clock gate above them ("" for none) and the polarity
proc port_clock_nets {root} {
  set nets {}
  set queue [list [list $root "" 0]]
  while {[llength $queue] > 0} {
    set queue [lassign $queue entry]
    lassign $entry net gate inverted
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {![regexp {^(BUF|HB|INV|ICG)} [[$inst getMaster] getName] -> kind]} {
        continue
      }
      if {$kind eq "ICG" && [[$iterm getMTerm] getName] ne "CLK"} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          set next_gate [expr {$kind eq "ICG" ? [$inst getName] : $gate}]
          set next_inverted [expr {$kind eq "INV" ? !$inverted : $inverted}]
          lappend nets [list [$output getNet] $output $next_gate $next_inverted]
          lappend queue [list [$output getNet] $next_gate $next_inverted]
        }
      }
    }
  }
  return $nets
}

proc port_clock_arrival {iterm} {
  return [get_property [clock_tree_pin $iterm] arrival_max_rise]
}

estimate_parasitics -placement
set clock_nets [port_clock_nets [[$block findBTerm clk] getNet]]
set branch_of [dict create]
foreach entry $clock_nets {
  lassign $entry net driver gate inverted
  dict set branch_of [$net getName] [list $gate $inverted]
}

# register sinks and their mean arrival
set registers {}
set sum 0.0
foreach sink [dict get [clock_tree_walk $block [[$block findBTerm clk] getNet]] sinks] {
  lassign $sink iterm gated
  if {![[[$iterm getInst] getMaster] isBlock]} {
    lappend registers $iterm
    set sum [expr {$sum + [port_clock_arrival $iterm]}]
  }
}
set mean [expr {$sum / [llength $registers]}]

# port registers of clk: the ends of paths from input ports and to output ports
set port_names [dict create]
set inputs [get_ports {desc_in_valid desc_in_data* rel_out_ready through_in_* scan_in*}]
set outputs [get_ports {desc_in_ready rel_out_* through_out_* scan_out*}]
foreach inst [concat [get_fanout -from $inputs -endpoints_only -only_cells] \
    [get_fanin -to $outputs -startpoints_only -only_cells]] {
  dict set port_names [get_full_name $inst] 1
}
set far {}
foreach iterm $registers {
  set name [[$iterm getInst] getName]
  if {[dict exists $port_names $name]} {
    set off [expr {[port_clock_arrival $iterm] - $mean}]
    if {abs($off) > $window} {
      lappend far [list $iterm $off]
    }
  }
}
puts [format "port clock: mean register arrival %.1f ps, %d port registers, %d farther than %.1f ps" \
  $mean [dict size $port_names] [llength $far] $window]

# moves
set moved 0
foreach entry [lsort -real -decreasing -index 1 $far] {
  lassign $entry iterm off
  set current [$iterm getNet]
  set branch [dict get $branch_of [$current getName]]
  set now_driver [$current getFirstOutput]
  set lag [expr {[port_clock_arrival $iterm] - [port_clock_arrival $now_driver]}]
  set box [[$iterm getInst] getBBox]
  set candidates {}
  foreach net_entry $clock_nets {
    lassign $net_entry net driver gate inverted
    if {$net eq $current || [list $gate $inverted] ne $branch} {
      continue
    }
    set driver_box [[$driver getInst] getBBox]
    if {abs([$driver_box xCenter] - [$box xCenter]) + abs([$driver_box yCenter] - [$box yCenter]) > $reach} {
      continue
    }
    set guess [expr {abs([port_clock_arrival $driver] + $lag - $mean)}]
    if {$guess < abs($off)} {
      lappend candidates [list $net $guess]
    }
  }
  set kept ""
  foreach candidate [lrange [lsort -real -index 1 $candidates] 0 3] {
    set net [lindex $candidate 0]
    $iterm disconnect
    $iterm connect $net
    estimate_parasitics -placement
    set new_off [expr {[port_clock_arrival $iterm] - $mean}]
    if {abs($new_off) <= $window} {
      set kept $net
      break
    }
    $iterm disconnect
    $iterm connect $current
  }
  if {$kept ne ""} {
    incr moved
    puts [format "port clock: %s from %s (%+.1f ps) to %s (%+.1f ps)" [[$iterm getInst] getName] \
      [$current getName] $off [$kept getName] $new_off]
  } else {
    puts [format "port clock: %s stays on %s at %+.1f ps, no near net of its branch brings it within %.1f ps" \
      [[$iterm getInst] getName] [$current getName] $off $window]
  }
}
estimate_parasitics -placement
puts "port clock: $moved of [llength $far] moved"
