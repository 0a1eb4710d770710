# base revision: the frozen RTL and scripts, as the flow builds them
[files]
synth = "build/flow/synth/funchal_tre.v"
def = "build/flow/final/funchal_tre.def"
gds = "build/flow/final/funchal_tre.gds"
