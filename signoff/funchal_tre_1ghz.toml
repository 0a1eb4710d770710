# the 1 GHz speed grade of the base revision, built by SPEED_GRADE=1ghz in its own folder
include = ["signoff/common.toml", "signoff/funchal_tre_1ghz.limits.toml"]
design = "design.json"
# the constraint audit at SS ran past its 60-minute time-out in run r17 beside CI, so every
# time-out is doubled
patience = 6

[vars]
variant = "base"
clock_period_ps = "1000"

[files]
synth = "build/flow_1ghz/synth/funchal_tre.v"
def = "build/flow_1ghz/final/funchal_tre.def"
gds = "build/flow_1ghz/final/funchal_tre.gds"

# hand-off views: make views must rebuild the committed copies (make views-commit renews them)
[[rebuilt]]
committed = "views/1ghz/*.lef"
built = "build/views/1ghz/*.lef"

[[rebuilt]]
committed = "views/1ghz/*.lib"
built = "build/views/1ghz/*.lib"

[[rebuilt]]
committed = "views/1ghz/*.sdc"
built = "build/views/1ghz/*.sdc"

# the workload run at the grade's period
[power]
workload = "test=workload +period_ns=1.0"
