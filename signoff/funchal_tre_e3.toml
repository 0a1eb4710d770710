# the three-engine derivative, its own level. It takes the tighter of the block's two port
# budget sets, which the constraints call the eco budgets.
include = ["signoff/common.toml", "signoff/funchal_tre_e3.limits.toml"]
design = "e3/design.json"
name = "funchal_tre_e3"

[vars]
variant = "eco"
clock_period_ps = "1204"

[files]
synth = "build/flow_e3/synth/funchal_tre_e3.v"
def = "build/flow_e3/final/funchal_tre_e3.def"
gds = "build/flow_e3/final/funchal_tre_e3.gds"

# hand-off views: make views must rebuild the committed copies (make views-commit renews them)
[[rebuilt]]
committed = "views/e3/*.lef"
built = "build/views/e3/*.lef"

[[rebuilt]]
committed = "views/e3/*.lib"
built = "build/views/e3/*.lib"

[[rebuilt]]
committed = "views/e3/*.sdc"
built = "build/views/e3/*.sdc"
