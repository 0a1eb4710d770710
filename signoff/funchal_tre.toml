include = "signoff/funchal_tre.limits.toml"
design = "design.json"
name = "funchal_tre"

[files]
synth = "build/flow/synth/funchal_tre.v"
def = "build/flow/final/funchal_tre.def"
gds = "build/flow/final/funchal_tre.gds"

[[mode]]
name = "func"
sdc = ["constraints/funchal_tre_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/funchal_tre_shift.sdc"]

[[macro]]
name = "fakeram7_256x256"
model = ["sim/fakeram7_256x256.sv"]

# the kit's model of the register file has other pins than its LEF
[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched after global placement"
