# base revision: the frozen RTL and scripts, as the flow builds them
[files]
synth = "build/flow/synth/funchal_tre.v"
def = "build/flow/final/funchal_tre.def"
gds = "build/flow/final/funchal_tre.gds"

# hand-off views: make views must rebuild the committed copies (make views-commit renews them)
[[rebuilt]]
committed = "views/base/*.lef"
built = "build/views/base/*.lef"

[[rebuilt]]
committed = "views/base/*.lib"
built = "build/views/base/*.lib"

[[rebuilt]]
committed = "views/base/*.sdc"
built = "build/views/base/*.sdc"
