# one configuration for both revisions: -D variant=eco signs off the eco
# the revision's own file comes first, so that its port budgets bind ahead of the base ones
include = ["signoff/funchal_tre-$variant.toml", "signoff/common.toml", "signoff/funchal_tre.limits.toml"]
design = "design.json"
name = "funchal_tre-$variant"

[vars]
variant = "base"
clock_period_ps = "1204"
