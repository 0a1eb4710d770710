source $::env(SCRIPTS_DIR)/util.tcl

# One session writes one corner's timing model, or one mode's constraints with the layout
# views, so that no view takes delays from another corner.
set step $::env(VIEWS_STEP)
set out $::env(VIEWS_OUT)
set top $::env(DESIGN_NAME)
set corner [expr {$step eq "fast" ? "FAST" : "SLOW"}]
foreach lib $::env(${corner}_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(VIEWS_DB)

# constraints
# The models are timed against an SDC without set_driving_cell, because the driving cell's
# delay would go into every arc of the model.
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)

switch $step {
  slow -
  fast {
    write_timing_model -library_name ${top}_$step $out/${top}_$step.lib
  }
  func {
    write_sdc $out/${top}_func.sdc
    write_abstract_lef -bloat_occupied_layers $out/$top.lef
    write_verilog -remove_cells [find_physical_only_masters] $out/$top.v
    write_spef $out/$top.spef
  }
  shift {
    write_sdc $out/${top}_shift.sdc
  }
}
