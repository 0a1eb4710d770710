# eco revision: the eco stage on the routed base database, with the same netlist source
include = ["signoff/eco_budgets.toml"]

[files]
synth = "build/flow/synth/funchal_tre.v"
def = "build/flow/eco/funchal_tre.def"
gds = "build/flow/eco/funchal_tre.gds"

[frozen]
start = "build/flow/final/funchal_tre.def"
keep = ["clock_tree", "outline", "ports", "pins", "pin_order", "logic"]
except = ["through_out_*"]
reason = "the top's next floorplan moves the through-bus outputs to the eastern third of the south edge, in the same order and on the same layers, so only their pin shapes change"

# at most 3,000 standard cells added or moved
[[goal]]
figure = "eco_cells_disturbed"
value = "cells_added + cells_moved"
max = 3000

# hand-off views: make views must rebuild the committed copies (make views-commit renews them)
[[rebuilt]]
committed = "views/eco/*.lef"
built = "build/views/eco/*.lef"

[[rebuilt]]
committed = "views/eco/*.lib"
built = "build/views/eco/*.lib"

[[rebuilt]]
committed = "views/eco/*.sdc"
built = "build/views/eco/*.sdc"
