# metal revision: a metal-only functional change on the routed eco database, at the eco's
# port budgets, checked against the revision's own RTL and its synthesized netlist
include = ["signoff/eco_budgets.toml", "signoff/common.toml", "signoff/funchal_tre.limits.toml"]
design = "eco/metal/design.json"
name = "funchal_tre-metal"

[vars]
variant = "eco"
clock_period_ps = "1204"

[files]
synth = "build/flow/metal/synth/funchal_tre.v"
def = "build/flow/metal/funchal_tre.def"
gds = "build/flow/metal/funchal_tre.gds"

[frozen]
start = "build/flow/eco/funchal_tre.def"
keep = ["base_layers", "placement", "clock_tree", "ports", "pins", "pin_order", "outline"]
layers = ["V7", "M8", "V8", "M9"]

# the workload run of the revision's own testbench, by its run name (the runs carry +revision=metal)
[power]
workload = "test=workload,revision=metal"

# hand-off views: make views must rebuild the committed copies (make views-commit renews them)
[[rebuilt]]
committed = "views/metal/*.lef"
built = "build/views/metal/*.lef"

[[rebuilt]]
committed = "views/metal/*.lib"
built = "build/views/metal/*.lib"

[[rebuilt]]
committed = "views/metal/*.sdc"
built = "build/views/metal/*.sdc"
