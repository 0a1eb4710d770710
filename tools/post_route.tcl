# timing on extracted wires
# Hold repaired at global route moved by a few ps once the wires were drawn (one port path
# missed hold by 0.9 ps at sign-off). laypnr's repair_routed_timing extracts the routed
# wires, repairs setup, hold and limits on them, and routes again. Hold is kept 8 ps clear,
# since flat timing at the chip top reads hold inside the block 4 to 6 ps worse.
set routed_args [list -hold_margin 8 -extract_args [list -ext_model_file $::env(RCX_RULES)]]
if {[info exists ::env(ROUTED_SETUP_MARGIN)] && $::env(ROUTED_SETUP_MARGIN) ne ""} {
  lappend routed_args -setup_margin $::env(ROUTED_SETUP_MARGIN)
}

# With ROUTED_PORT_REFERENCE=1 the SDC is read again on extracted wires before each repair.
# The stage reads it before any wire is known, so the port delays count from a register
# that is nearest the mean arrival only on estimates; on the routed 1 GHz grade of run r16
# that register lay 34 ps before the one that sign-off chose.
proc routed_port_reference {} {
  if {![info exists ::env(ROUTED_PORT_REFERENCE)] || $::env(ROUTED_PORT_REFERENCE) ne "1"} {
    return
  }
  extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
  set ::clock_tree_built 1
  read_sdc $::env(FUNC_SDC)
  set_propagated_clock [all_clocks]
}

routed_port_reference
repair_routed_timing {*}$routed_args

# port registers, then timing again for the clock cells that moved
source $::env(PROJECT_DIR)/flow/port_arrival.tcl
routed_port_reference
repair_routed_timing {*}$routed_args
