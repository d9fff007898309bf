include = ["signoff/lnk_port.limits.toml", "signoff/lnk_port.timing.toml"]
design = "designs/lnk_port.json"

# written by the flow
[files]
synth = "build/flow/lnk_port/results/asap7/lnk_port/base/1_synth.v"
odb = "build/flow/lnk_port/results/asap7/lnk_port/base/6_final.odb"
gds = "build/flow/lnk_port/results/asap7/lnk_port/base/6_final.gds"

# The kit has no usable model of either memory, so our own stand in.
[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

# a top-level memory, simulated in the bench around the partition
[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched on the database after synthesis, and functional mode holds scan_en and test_mode at 0"
