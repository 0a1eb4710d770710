# timing on extracted wires
# Hold repaired at global route moved by a few ps once the wires were drawn (one port path
# missed hold by 0.9 ps at sign-off). laypnr's repair_routed_timing extracts the routed
# wires, repairs setup, hold and limits on them, and routes again.
repair_routed_timing -hold_margin 2 -extract_args [list -ext_model_file $::env(RCX_RULES)]
