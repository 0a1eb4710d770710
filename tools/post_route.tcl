# timing on extracted wires
# Hold repaired at global route moved by a few ps once the wires were drawn (one port path
# missed hold by 0.9 ps at sign-off). laypnr's repair_routed_timing extracts the routed
# wires, repairs setup, hold and limits on them, and routes again. Hold is kept 8 ps clear,
# since flat timing at the chip top reads hold inside the block 4 to 6 ps worse.
repair_routed_timing -hold_margin 8 -extract_args [list -ext_model_file $::env(RCX_RULES)]

# port registers, then timing again for the clock cells that moved
source $::env(PROJECT_DIR)/flow/port_arrival.tcl
repair_routed_timing -hold_margin 8 -extract_args [list -ext_model_file $::env(RCX_RULES)]
