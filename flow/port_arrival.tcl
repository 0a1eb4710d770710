# port registers near the mean clock arrival, on the routed database
# The specification holds port registers within 30 ps of the mean register arrival at every
# corner. The tree builder balances all sinks alike, and routing spreads the leaves further:
# on the routed base the release registers at the east edge hang on leaves 28 ps after the
# mean at SS. Branches whose port registers lie more than PORT_ARRIVAL_WINDOW (ps, SS) after
# the mean are hung one buffer higher up the tree, and the nets are routed again.
source $::env(PROJECT_DIR)/flow/clock_tree.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set window $::env(PORT_ARRIVAL_WINDOW)

proc port_arrival_late {iterm} {
  return [get_property [clock_tree_pin $iterm] arrival_max_rise]
}

# arrivals on extracted wires; the slow corner gives the latest arrival
proc port_arrival_survey {block} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set tree [clock_tree_walk $block [[$block findBTerm clk] getNet]]
  set inputs [get_ports {desc_in_valid desc_in_data* rel_out_ready through_in_* scan_in*}]
  set outputs [get_ports {desc_in_ready rel_out_* through_out_* scan_out*}]
  set port_cells [dict create]
  foreach cell [concat [get_fanout -from $inputs -endpoints_only -only_cells] \
      [get_fanin -to $outputs -startpoints_only -only_cells]] {
    dict set port_cells [get_full_name $cell] 1
  }
  set sum 0.0
  set count 0
  set ports {}
  foreach sink [dict get $tree sinks] {
    set iterm [lindex $sink 0]
    if {[[[$iterm getInst] getMaster] isBlock]} {
      continue
    }
    set arrival [port_arrival_late $iterm]
    set sum [expr {$sum + $arrival}]
    incr count
    if {[dict exists $port_cells [get_full_name [get_cells -of_objects [clock_tree_pin $iterm]]]]} {
      lappend ports [list $iterm $arrival]
    }
  }
  set mean [expr {$sum / $count}]
  set latest 0.0
  set earliest 0.0
  foreach entry $ports {
    set offset [expr {[lindex $entry 1] - $mean}]
    set latest [expr {max($latest, $offset)}]
    set earliest [expr {min($earliest, $offset)}]
  }
  return [list $mean $ports $latest $earliest]
}

lassign [port_arrival_survey $block] mean ports latest earliest
puts [format "port arrival: mean register arrival %.1f ps at SS, port registers %+.1f to %+.1f ps" \
  $mean $earliest $latest]

# register sinks below a clock cell, by their offset from the mean
proc port_arrival_subtree {inst mean} {
  set sum 0.0
  set count 0
  set queue [list $inst]
  while {[llength $queue] > 0} {
    set queue [lassign $queue cell]
    foreach output [$cell getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
        continue
      }
      foreach iterm [[$output getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set sink [$iterm getInst]
        if {[regexp {^(BUF|HB|ICG)} [[$sink getMaster] getName]]} {
          if {[[$iterm getMTerm] getName] in {A CLK}} {
            lappend queue $sink
          }
        } elseif {![[$sink getMaster] isBlock]} {
          set sum [expr {$sum + [port_arrival_late $iterm] - $mean}]
          incr count
        }
      }
    }
  }
  return [expr {$count ? $sum / $count : 0.0}]
}

proc port_arrival_clock_input {inst} {
  foreach pin {A CLK} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL"} {
      return $iterm
    }
  }
  return NULL
}

# cells to move up
# From each late port register the walk goes up the tree for as long as the branch below
# lies more than half the window late. Of the cells on the way, the highest whose move
# brings its branch within half the window is moved: it takes its input from the net above the
# buffer that feeds it now, which saves that buffer's delay. One move then serves a whole
# branch. Half the window leaves room for the error of the prediction, which counts the
# buffer passed but not the longer wire from the upper net. A clock gate can be moved, never passed, and an upper net takes at most two new
# loads.
proc port_arrival_move {cell mean window new_loads} {
  set input [port_arrival_clock_input $cell]
  set parent_net [$input getNet]
  set parent [[$parent_net getFirstOutput] getInst]
  if {![regexp {^(BUF|HB)} [[$parent getMaster] getName]]} {
    return ""
  }
  set upper_net [[$parent findITerm A] getNet]
  if {[$upper_net getFirstOutput] eq "NULL" || ([dict exists $new_loads [$upper_net getName]]
      && [dict get $new_loads [$upper_net getName]] >= 2)} {
    return ""
  }
  set offset [port_arrival_subtree $cell $mean]
  set saving [expr {[port_arrival_late $input] - [port_arrival_late [$parent findITerm A]]}]
  set predicted [expr {$offset - $saving}]
  if {abs($predicted) > $window / 2} {
    return ""
  }
  return [list $input $parent_net $upper_net $offset $predicted]
}

set paths [dict create]
foreach entry $ports {
  lassign $entry iterm arrival
  if {$arrival - $mean <= $window} {
    continue
  }
  set cell [[[$iterm getNet] getFirstOutput] getInst]
  set path [list $cell]
  while {1} {
    set driver [[[port_arrival_clock_input $cell] getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set parent [$driver getInst]
    if {![regexp {^(BUF|HB|ICG)} [[$parent getMaster] getName]] || [port_arrival_subtree $parent $mean] <= $window / 2} {
      break
    }
    set cell $parent
    set path [linsert $path 0 $cell]
  }
  dict set paths [[lindex $path end] getName] $path
}

set moves {}
set new_loads [dict create]
set done [dict create]
dict for {name path} $paths {
  set move ""
  foreach cell $path {
    if {[dict exists $done [$cell getName]]} {
      set move done
      break
    }
    set move [port_arrival_move $cell $mean $window $new_loads]
    if {$move ne ""} {
      break
    }
  }
  if {$move eq "done"} {
    continue
  }
  if {$move eq ""} {
    puts "port arrival: no move brings the branch of leaf $name within the window"
    continue
  }
  lassign $move input parent_net upper_net offset predicted
  set cell [$input getInst]
  dict set done [$cell getName] 1
  dict incr new_loads [$upper_net getName]
  lappend moves [list $input $parent_net $upper_net]
  puts [format "port arrival: %s from %s to %s, branch at %+.1f ps, predicted %+.1f" [$cell getName] \
    [$parent_net getName] [$upper_net getName] $offset $predicted]
}

global_route -start_incremental
set touched [dict create]
foreach move $moves {
  lassign $move input parent_net upper_net
  $input disconnect
  $input connect $upper_net
  dict set touched [$parent_net getName] $parent_net
  dict set touched [$upper_net getName] $upper_net
}
set moved [llength $moves]
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
if {$moved > 0} {
  detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -output_drc $::env(REPORTS_DIR)/port_arrival_drc.rpt -verbose 1
}

set before [expr {max($latest, -$earliest)}]
lassign [port_arrival_survey $block] mean ports latest earliest
set after [expr {max($latest, -$earliest)}]
puts [format "port arrival: %d cells moved up; port registers %+.1f to %+.1f ps from the mean at SS" \
  $moved $earliest $latest]

# a round that leaves the farthest port register farther is undone
if {$moved > 0 && $after > $before} {
  global_route -start_incremental
  foreach move $moves {
    lassign $move input parent_net upper_net
    $input disconnect
    $input connect $parent_net
  }
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -output_drc $::env(REPORTS_DIR)/port_arrival_drc.rpt -verbose 1
  lassign [port_arrival_survey $block] mean ports latest earliest
  puts [format "port arrival: moves undone; port registers %+.1f to %+.1f ps from the mean at SS" $earliest $latest]
}
