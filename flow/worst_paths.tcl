set corner $::env(WORST_PATHS_CORNER)
set mode $::env(WORST_PATHS_MODE)
set platform $::env(FLOW_HOME)/platforms/asap7

# libraries of the corner
foreach vt {RVT LVT SLVT} {
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
  foreach family {AO OA SIMPLE} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}_${corner}_nldm_211120.lib.gz
  }
}
read_liberty $platform/lib/NLDM/fakeram7_256x256.lib
read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib

# routed layout and its extracted wires
set layout $::env(WORST_PATHS_LAYOUT)
if {[file extension $layout] eq ".def"} {
  foreach lef {asap7_tech_1x_201209.lef asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef
      asap7sc7p5t_28_SL_1x_220121a.lef asap7sc7p5t_28_SRAM_1x_220121a.lef fakeram7_256x256.lef
      fakeregfile_64x64.lef} {
    read_lef $platform/lef/$lef
  }
  read_def $layout
} else {
  read_db $layout
}
read_spef $::env(WORST_PATHS_SPEF)

# constraints of the mode, with the port budgets counted from the built tree
# Sign-off holds the test pins at 0 in func, which the flow's TEST_PINS=free would undo.
unset -nocomplain ::env(TEST_PINS)
set ::clock_tree_built 1
read_sdc constraints/funchal_tre_$mode.sdc
set_propagated_clock [all_clocks]
set_cmd_units -time ns -capacitance fF

# register groups
set macros {}
set engine {}
set distributor {}
set release_merge {}
set through_stage {}
foreach cell [all_registers -cells] {
  set name [get_full_name $cell]
  if {[string match fake* [get_property $cell ref_name]]} {
    lappend macros $cell
  } elseif {[string match {g_engine\[*\].u_engine.*} $name]} {
    lappend engine $cell
  } elseif {[string match u_distributor.* $name]} {
    lappend distributor $cell
  } elseif {[string match u_release_merge.* $name]} {
    lappend release_merge $cell
  } elseif {[string match u_through_stage.* $name]} {
    lappend through_stage $cell
  }
}
foreach group {macros engine distributor release_merge through_stage} {
  if {[llength [set $group]] == 0} {
    error "worst paths: no registers in group $group"
  }
}

proc report_group {label side count args} {
  set out [open $::env(WORST_PATHS_OUT) a]
  puts $out "Group: $label"
  close $out
  sta::redirect_file_append_begin $::env(WORST_PATHS_OUT)
  report_checks -path_delay $side -group_path_count $count -endpoint_path_count 1 \
    -format full_clock_expanded -fields {slew cap fanout} -digits 4 {*}$args
  sta::redirect_file_end
}

close [open $::env(WORST_PATHS_OUT) w]
if {$::env(WORST_PATHS_SIDE) eq "setup" && $mode eq "func"} {
  report_group "all" max 1
  report_group "engine search loop" max 1 -from $engine -to $engine
  report_group "SRAM read" max 1 -from $macros
  report_group "SRAM write" max 1 -to $macros
  report_group "distributor to engine" max 1 -from $distributor -to $engine
  report_group "release merge" max 1 -to $release_merge
  report_group "ports, inputs" max 1 -from [all_inputs -no_clocks]
  report_group "ports, outputs" max 1 -to [all_outputs]
  report_group "through stage, in" max 1 -to $through_stage
  report_group "through stage, out" max 1 -from $through_stage
} elseif {$::env(WORST_PATHS_SIDE) eq "setup"} {
  # The clock crossings keep their 1.2 ns bound in shift, and the D inputs are still
  # checked, so the scan hops are asked for by their scan inputs.
  report_group "all" max 1
  report_group "shift" max 1 -from [all_registers -clock clk -cells] -to [get_pins */SI]
} else {
  report_group "all" min 10
}
puts "worst paths: $mode $corner $::env(WORST_PATHS_SIDE) written to $::env(WORST_PATHS_OUT)"
