source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# base layout
read_db $::env(ECO_BASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# constraints
# PORT_BUDGETS=eco gives the tighter descriptor budgets, counted from the built tree
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X

# worst setup slack at the slow corner and hold slack at the fast one, over all paths and
# for each port group
proc timing_summary {label} {
  set groups [dict create \
    all {} \
    desc_in [get_ports {desc_in_valid desc_in_data[*] desc_in_ready}] \
    rel_out [get_ports {rel_out_valid rel_out_data[*] rel_out_ready}] \
    through_out [get_ports {through_out_valid through_out_data[*]}]]
  set worst_all {}
  dict for {name ports} $groups {
    set line [format "eco timing %-12s %-12s" $label $name]
    foreach {delay corner} {max slow min fast} {
      if {$name eq "all"} {
        set paths [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1]
      } else {
        set paths [concat \
          [find_timing_paths -path_delay $delay -corner $corner -from $ports -group_path_count 1] \
          [find_timing_paths -path_delay $delay -corner $corner -to $ports -group_path_count 1]]
      }
      set worst ""
      foreach path $paths {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
        }
      }
      if {$name eq "all"} {
        lappend worst_all $worst
      }
      append line [format " %s %s %7.1f" [expr {$delay eq "max" ? "setup" : "hold"}] $corner $worst]
    }
    puts $line
  }
  puts "eco timing $label setup tns slow [format %.1f [total_negative_slack -corner slow -max]]"
  return $worst_all
}

# standard cells by name: master and place
proc cell_places {block} {
  set places [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller] || [string match TAPCELL* [$master getName]]} {
      continue
    }
    dict set places [$inst getName] [list [$master getName] {*}[$inst getLocation]]
  }
  return $places
}

source $::env(PROJECT_DIR)/eco/route_changes.tcl

# timing before
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
timing_summary base
set base_cells [cell_places $block]
set rerouted [dict create]

remove_fillers
global_route -start_incremental

# through-bus outputs
set pins {}
foreach bterm [$block getBTerms] {
  if {[string match through_out_* [$bterm getName]]} {
    lappend pins $bterm
  }
}
if {[llength $pins] != 577} {
  error "eco: [llength $pins] through-bus output pins, not 577"
}

# The group keeps its base order and layers and moves east as a whole, by a multiple of the
# track pitch of each of its layers, so that every pin stays on a track of its own layer. Its
# west end lands on the first such step at or past two thirds of the south edge.
set die [$block getDieArea]
set group_west [expr {[$die xMin] + 2 * [$die dx] / 3.0}]
set west ""
set step 1
foreach bterm $pins {
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set layer [$box getTechLayer]
  if {$west eq "" || [$box xMin] < $west} {
    set west [$box xMin]
  }
  set pitch [lindex [[$block findTrackGrid $layer] getGridPatternX 0] 2]
  set multiple $step
  while {$multiple % $pitch != 0} {
    incr multiple $step
  }
  set step $multiple
  dict set moves [$bterm getName] [list [$layer getName] [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
}
set shift [expr {int(ceil(($group_west - $west) / $step)) * $step}]
puts [format "eco: pin group moves %.3f um east, its west end from %.3f to %.3f um (edge %.3f um)" \
  [expr {double($shift) / $dbu}] [expr {double($west) / $dbu}] [expr {double($west + $shift) / $dbu}] \
  [expr {double([$die dx]) / $dbu}]]

dict for {name place} $moves {
  lassign $place layer x_min x_max y_min y_max
  set x [expr {($x_min + $x_max) / 2.0 + $shift}]
  set y [expr {($y_min + $y_max) / 2.0}]
  place_pin -pin_name $name -layer $layer -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] \
    -force_to_die_boundary
  set bterm [$block findBTerm $name]
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  if {[$box xMin] != $x_min + $shift || [[$box getTechLayer] getName] ne $layer} {
    error "eco: $name lies at [$box xMin] on [[$box getTechLayer] getName], not at [expr {$x_min + $shift}] on $layer"
  }

  # joining the port to its net again marks the net for the incremental global route. The
  # net is freed for repair, since its wire now runs to the eastern third.
  set net [$bterm getNet]
  $net setDoNotTouch 0
  $bterm disconnect
  $bterm connect $net
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
route_changes $block pins
lassign [timing_summary pins_moved] setup hold

# registers and clock cells
# The resizer leaves cells under dont-touch alone, so that flops keep their size, place and
# clock leaf, and the tree keeps its cells.
set held {}
foreach cell [all_registers] {
  lappend held [sta::sta_to_db_inst $cell]
}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    foreach iterm [$net getITerms] {
      lappend held [$iterm getInst]
    }
  }
}
foreach inst $held {
  $inst setDoNotTouch 1
}

# repair rounds
# Each round repairs limits, setup against the eco budgets and hold at the ends that miss,
# on extracted wires, then places only the new and resized cells and routes their nets.
# The first round always runs, because the moved outputs' longer wires can break the
# slew and capacitance limits of their port buffers with timing still met.
set round 0
while {$round == 0 || (($setup < 0 || $hold < 0) && $round < 3)} {
  incr round
  global_route -start_incremental
  repair_design
  repair_timing -setup -setup_margin 5 -skip_cell_moves
  repair_timing -hold -hold_margin 1 -hold_missed_only

  # only new and resized cells may move
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $base_cells $name]
        && [lindex [dict get $base_cells $name] 0] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # new wires for the nets of every added, resized or moved cell
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] isFiller] || [string match TAPCELL* [[$inst getMaster] getName]]} {
      continue
    }
    if {[dict exists $base_cells $name]
        && [dict get $base_cells $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  route_changes $block repair_$round
  lassign [timing_summary repair_$round] setup hold
}
foreach inst $held {
  $inst setDoNotTouch 0
}

# fill
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# disturbance
set added 0
set resized 0
set moved 0
dict for {name place} [cell_places $block] {
  if {![dict exists $base_cells $name]} {
    incr added
    continue
  }
  set base [dict get $base_cells $name]
  if {[lindex $base 0] ne [lindex $place 0]} {
    incr resized
  }
  if {[lrange $base 1 2] ne [lrange $place 1 2]} {
    incr moved
  }
}
set removed [expr {[dict size $base_cells] + $added - [dict size [cell_places $block]]}]
puts "eco disturbance: cells added $added, removed $removed, resized $resized, moved $moved, nets rerouted [dict size $rerouted]"
if {$added + $moved > $::env(ECO_CELL_LIMIT)} {
  error "eco: $added cells added and $moved moved, over the limit of $::env(ECO_CELL_LIMIT)"
}
if {$setup < 0 || $hold < 0} {
  error "eco: timing still misses after $round repair rounds"
}

set stream [open $::env(RESULTS_DIR)/6_1_rerouted_nets.txt w]
puts $stream [join [lsort [dict keys $rerouted]] \n]
close $stream
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
