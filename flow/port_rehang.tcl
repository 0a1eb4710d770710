# single port registers onto nearer nets
# Sourced by flow/port_arrival.tcl when PORT_ARRIVAL_REHANG is set. A port register that still
# lies more than the window after the mean, on an ungated net of the root's polarity, is
# moved to another such net whose driver is within reach and whose arrival, with the
# register's present wire delay added, lands nearest the mean. The moved pins are routed
# again, and the round is undone if the farthest port register ends farther than before.
set reach [expr {60 * $dbu}]
set loads_per_net 4

set taps [dict create]
foreach tap [dict get [clock_tree_walk $block [[$block findBTerm clk] getNet]] taps] {
  lassign $tap net driver
  dict set taps [$net getName] $driver
}

lassign [port_arrival_survey $block] mean ports latest earliest
set rehang_before [expr {max($latest, -$earliest)}]
set late {}
foreach entry $ports {
  lassign $entry iterm arrival
  if {$arrival - $mean > $window && [dict exists $taps [[$iterm getNet] getName]]} {
    lappend late [list $iterm [expr {$arrival - $mean}]]
  }
}

set rehung {}
set new_loads [dict create]
foreach entry [lsort -real -decreasing -index 1 $late] {
  lassign $entry iterm offset
  set current [$iterm getNet]
  set lag [expr {[port_arrival_late $iterm] - [port_arrival_late [dict get $taps [$current getName]]]}]
  set box [[$iterm getInst] getBBox]
  set best ""
  set best_offset $offset
  dict for {name driver} $taps {
    if {$name eq [$current getName] || ([dict exists $new_loads $name] && [dict get $new_loads $name] >= $loads_per_net)} {
      continue
    }
    set driver_box [[$driver getInst] getBBox]
    if {abs([$driver_box xCenter] - [$box xCenter]) + abs([$driver_box yCenter] - [$box yCenter]) > $reach} {
      continue
    }
    set predicted [expr {[port_arrival_late $driver] + $lag - $mean}]
    if {abs($predicted) < abs($best_offset)} {
      set best $name
      set best_offset $predicted
    }
  }
  if {$best eq "" || abs($best_offset) > $window / 2} {
    puts [format "port rehang: %s stays at %+.1f ps" [[$iterm getInst] getName] $offset]
    continue
  }
  dict incr new_loads $best
  lappend rehung [list $iterm $current [$block findNet $best]]
  puts [format "port rehang: %s from %s to %s, %+.1f ps, predicted %+.1f" [[$iterm getInst] getName] \
    [$current getName] $best $offset $best_offset]
}

proc port_rehang_route {moves to} {
  global_route -start_incremental
  set touched [dict create]
  foreach move $moves {
    set iterm [lindex $move 0]
    $iterm disconnect
    $iterm connect [lindex $move $to]
    foreach net [lrange $move 1 2] {
      dict set touched [$net getName] $net
    }
  }
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -output_drc $::env(REPORTS_DIR)/port_rehang_drc.rpt -verbose 1
}

if {[llength $rehung] > 0} {
  port_rehang_route $rehung 2
  lassign [port_arrival_survey $block] mean ports latest earliest
  puts [format "port rehang: %d registers moved; port registers %+.1f to %+.1f ps from the mean at SS" \
    [llength $rehung] $earliest $latest]
  if {max($latest, -$earliest) > $rehang_before} {
    port_rehang_route $rehung 1
    lassign [port_arrival_survey $block] mean ports latest earliest
    puts [format "port rehang: moves undone; port registers %+.1f to %+.1f ps from the mean at SS" $earliest $latest]
  }
}
