source [file join [file dirname [info script]] clock_tree.tcl]

set corner $::env(CORNER_NAME)
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM

# libraries of the corner
foreach vt {RVT LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
  foreach family {AO OA SIMPLE} {
    read_liberty $lib_dir/asap7sc7p5t_${family}_${vt}_${corner}_nldm_211120.lib.gz
  }
}
read_liberty $lib_dir/fakeram7_256x256.lib
read_liberty $lib_dir/fakeregfile_64x64.lib
read_db $::env(LAYOUT_DB)
set ::clock_tree_built 1
read_sdc constraints/funchal_tre_func.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
estimate_parasitics -placement

set block [ord::get_db_block]
set tree [clock_tree_walk $block [[$block findBTerm clk] getNet]]

# port registers of clk
set port_registers {}
set inputs [get_ports {desc_in_valid desc_in_data* rel_out_ready through_in_* scan_in*}]
set outputs [get_ports {desc_in_ready rel_out_* through_out_* scan_out*}]
foreach inst [concat [get_fanout -from $inputs -endpoints_only -only_cells] \
    [get_fanin -to $outputs -startpoints_only -only_cells]] {
  if {[get_name $inst] ne ""} {
    dict set port_registers [get_full_name $inst] 1
  }
}

# arrival midway between early and late, and slew, at every sink
set groups [dict create sram {} gated {} ungated {} port {}]
foreach sink [dict get $tree sinks] {
  lassign $sink iterm gated
  set pin [clock_tree_pin $iterm]
  set arrival [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}]
  set entry [list $arrival [get_property $pin slew_max] [get_full_name $pin]]
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    dict lappend groups sram $entry
    continue
  }
  dict lappend groups [expr {$gated ? "gated" : "ungated"}] $entry
  if {[dict exists $port_registers [get_full_name [get_cells -of_objects $pin]]]} {
    dict lappend groups port $entry
  }
}

# summary
set registers [concat [dict get $groups gated] [dict get $groups ungated]]
set mean 0.0
foreach entry $registers {
  set mean [expr {$mean + [lindex $entry 0]}]
}
set mean [expr {$mean / [llength $registers]}]
puts [format "clock %s registers: %d sinks, mean insertion %.1f ps" $corner [llength $registers] $mean]
foreach group {sram gated ungated port} {
  set entries [lsort -real -index 0 [dict get $groups $group]]
  if {[llength $entries] == 0} {
    puts "clock $corner $group: no sinks"
    continue
  }
  set first [lindex $entries 0]
  set last [lindex $entries end]
  set sum 0.0
  set worst_slew 0.0
  set farthest 0.0
  foreach entry $entries {
    set sum [expr {$sum + [lindex $entry 0]}]
    set worst_slew [expr {max($worst_slew, [lindex $entry 1])}]
    set farthest [expr {max($farthest, abs([lindex $entry 0] - $mean))}]
  }
  puts [format "clock %s %s: %d sinks, insertion %.1f to %.1f ps (mean %.1f), skew %.1f ps, farthest from the register mean %.1f ps, worst slew %.1f ps" \
    $corner $group [llength $entries] [lindex $first 0] [lindex $last 0] [expr {$sum / [llength $entries]}] \
    [expr {[lindex $last 0] - [lindex $first 0]}] $farthest $worst_slew]
  puts "  earliest [lindex $first 2], latest [lindex $last 2]"
}

# root buffer
set root_net [[$block findBTerm clk] getNet]
foreach iterm [$root_net getITerms] {
  set box [[$iterm getInst] getBBox]
  set die [$block getDieArea]
  set dbu [$block getDbUnitsPerMicron]
  puts [format "clock %s root: %s at (%.1f, %.1f) um, die centre (%.1f, %.1f) um" $corner [[$iterm getInst] getName] \
    [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu)}] \
    [expr {[$die xCenter] / double($dbu)}] [expr {[$die yCenter] / double($dbu)}]]
}
