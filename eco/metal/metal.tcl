source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# routed eco database
read_db $::env(METAL_START)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# constraints, at the eco budgets
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X

source $::env(PROJECT_DIR)/eco/route_changes.tcl

# registers by their synthesis name, which ends in a suffix such as $_DFF_P_ and has its
# brackets escaped
proc register {name} {
  global block
  set found {}
  foreach inst [$block getInsts] {
    if {[string first "$name\$" [string map {\\ {}} [$inst getName]]] == 0} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "metal: [llength $found] registers named $name"
  }
  return [lindex $found 0]
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "metal: [$inst getName]/$pin is on no net"
  }
  return $net
}

# an input port's net inside the block, past its port buffer
proc port_signal {name} {
  global block
  set net [[$block findBTerm $name] getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
          return [$iterm getNet]
        }
      }
    }
  }
  return $net
}

proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# place of a net's driver
proc net_place {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [location [$iterm getInst]]
    }
  }
  set bterm [lindex [$net getBTerms] 0]
  set box [$bterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# frozen nets
set prdata0 [register u_apb.apb_prdata\[0\]]
set prdata1 [register u_apb.apb_prdata\[1\]]
set signal [dict create]
dict set signal psel [port_signal apb_psel]
dict set signal pwrite [port_signal apb_pwrite]
for {set bit 2} {$bit < 12} {incr bit} {
  dict set signal paddr$bit [port_signal apb_paddr\[$bit\]]
}
dict set signal pready_n [pin_net [register u_apb.apb_pready] QN]
dict set signal waiting_n [pin_net [register u_apb.waiting_q] QN]
dict set signal prdata0_d [pin_net $prdata0 D]
dict set signal prdata1_d [pin_net $prdata1 D]
for {set bit 0} {$bit < 9} {incr bit} {
  dict set signal cap${bit}_n [pin_net [register u_registers.cap_q\[$bit\]] QN]
}
foreach bit {6 7 8} {
  set flop [register u_registers.pending_cap\[$bit\]]
  dict set target cap$bit $flop
  dict set signal cap${bit}_d [pin_net $flop D]
}
dict set target prdata0 $prdata0
dict set target prdata1 $prdata1

# patch
# Each line is a spare gate: its function, its output, its inputs in pin order. An output
# named for a target register drives that register's data pin in place of its old net.
# id_read is a read of ID in its setup cycle: apb_psel with pready and waiting_q low, a read,
# word address 0. Its old data bit 0 is 1 and bit 1 is 0 there unless the APB reset holds,
# so bit 0 is cleared and bit 1 takes bit 0's old value. cap_zero is a cap register of 0,
# which sets bits 8 to 6 of the cap that the engines see, and so makes it 448.
set patch {
  nor3  id_zero_low    {pwrite paddr2 paddr3}
  nor3  id_zero_middle {paddr4 paddr5 paddr6}
  nor3  id_zero_high   {paddr7 paddr8 paddr9}
  or2   id_top         {paddr10 paddr11}
  nand3 id_start_n     {psel pready_n waiting_n}
  nand3 id_word_n      {id_zero_low id_zero_middle id_zero_high}
  nor3  id_read        {id_start_n id_word_n id_top}
  inv   id_read_n      {id_read}
  and2  prdata0        {prdata0_d id_read_n}
  ao21  prdata1        {id_read prdata0_d prdata1_d}
  nand3 cap_low_n      {cap0_n cap1_n cap2_n}
  nand3 cap_middle_n   {cap3_n cap4_n cap5_n}
  nand3 cap_high_n     {cap6_n cap7_n cap8_n}
  nor3  cap_zero       {cap_low_n cap_middle_n cap_high_n}
  or2   cap6           {cap6_d cap_zero}
  or2   cap7           {cap7_d cap_zero}
  or2   cap8           {cap8_d cap_zero}
}

# free spares by function
set free [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^spare_\d+_([a-z0-9]+)_\d+$} [$inst getName] -> function] && $function ne "tie"} {
    dict lappend free $function $inst
  }
}

# Each gate takes the free spare of its function nearest the logic it joins: the drivers of
# its inputs and, for the last gate of a change, the register it feeds.
proc nearest {function x y} {
  global free
  set best ""
  foreach inst [dict get $free $function] {
    lassign [location $inst] spare_x spare_y
    set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
    if {$best eq "" || $distance < [lindex $best 1]} {
      set best [list $inst $distance]
    }
  }
  if {$best eq ""} {
    error "metal: no free spare $function"
  }
  dict set free $function [lsearch -all -inline -not -exact [dict get $free $function] [lindex $best 0]]
  return $best
}

global_route -start_incremental

set changed [dict create]
set report {}
foreach {function output inputs} $patch {
  set places {}
  foreach input $inputs {
    lappend places [net_place [dict get $signal $input]]
  }
  if {[dict exists $target $output]} {
    lappend places [location [dict get $target $output]]
  }
  set x 0
  set y 0
  foreach place $places {
    set x [expr {$x + [lindex $place 0] / double([llength $places])}]
    set y [expr {$y + [lindex $place 1] / double([llength $places])}]
  }
  lassign [nearest $function $x $y] spare distance

  # inputs off the ties
  $spare setDoNotTouch 0
  set pins {}
  foreach iterm [$spare getITerms] {
    if {[$iterm isInputSignal]} {
      lappend pins $iterm
    }
  }
  foreach iterm $pins input $inputs {
    set tie [$iterm getNet]
    dict lappend changed [$tie getName] disconnected
    $tie setDoNotTouch 0
    $iterm disconnect
    $tie setDoNotTouch 1
    set net [dict get $signal $input]
    $iterm connect $net
    dict lappend changed [$net getName] connected
  }

  # output
  foreach iterm [$spare getITerms] {
    if {[$iterm isOutputSignal]} {
      set output_pin $iterm
    }
  }
  set net [odb::dbNet_create $block metal_$output]
  $output_pin connect $net
  dict lappend changed [$net getName] added
  dict set signal $output $net
  if {[dict exists $target $output]} {
    set flop [dict get $target $output]
    set data [$flop findITerm D]
    set old [$data getNet]
    $data disconnect
    $data connect $net
    dict lappend changed [$old getName] disconnected
  }
  $spare setDoNotTouch 1
  lassign [location $spare] spare_x spare_y
  lappend report [format "metal spare %-24s %-6s at (%.3f, %.3f) um, %.1f um from its logic, drives %s" \
    [$spare getName] $function [expr {$spare_x / double($dbu)}] [expr {$spare_y / double($dbu)}] \
    [expr {$distance / double($dbu)}] metal_$output]
}

# the changed nets lose their wires and are routed again, every other net held
set wire_before 0
dict for {name changes} $changed {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    set wire_before [expr {$wire_before + [[$net getWire] getLength]}]
    odb::dbWire_destroy [$net getWire]
  }
}
set rerouted [dict create]
route_changes $block metal

# report
set wire_after 0
dict for {name changes} $changed {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    set wire_after [expr {$wire_after + [[$net getWire] getLength]}]
  }
}
foreach line $report {
  puts $line
}
dict for {name changes} $changed {
  puts "metal net $name [join [lsort -unique $changes] {, }]"
}
puts [format "metal wire: %.1f um on the changed nets before, %.1f um after" \
  [expr {$wire_before / double($dbu)}] [expr {$wire_after / double($dbu)}]]

# slack of the changed paths, through each new net, at the slow and the fast corner
dict for {name changes} $changed {
  if {"added" ni $changes} {
    continue
  }
  set pin [get_pins -of_objects [get_nets $name] -filter "direction == output"]
  set line [format "metal slack %-22s" $name]
  foreach {delay corner} {max slow min fast} {
    set path [lindex [find_timing_paths -through $pin -path_delay $delay -corner $corner -group_path_count 1] 0]
    append line [format " %s %s %7.1f" [expr {$delay eq "max" ? "setup" : "hold"}] $corner [get_property $path slack]]
  }
  puts $line
}

set stream [open $::env(RESULTS_DIR)/6_1_changed_nets.txt w]
puts $stream [join [lsort [dict keys $changed]] \n]
close $stream
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
