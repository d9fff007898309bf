include = ["signoff/lnk_port.limits.toml", "signoff/lnk_port.timing.toml"]
design = "designs/lnk_port.json"

# written by the flow
[files]
synth = "build/flow/lnk_port/results/asap7/lnk_port/base/1_2_yosys.v"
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

# CTRL is the only writable register (doc/interface.rst, port registers), and
# it has three bits, so a write's bits 31 to 3 reach no flop.
[[allow]]
what = "unread_input"
names = ["reg_wdata[3]", "reg_wdata[4]", "reg_wdata[5]", "reg_wdata[6]", "reg_wdata[7]", "reg_wdata[8]", "reg_wdata[9]", "reg_wdata[10]", "reg_wdata[11]", "reg_wdata[12]", "reg_wdata[13]", "reg_wdata[14]", "reg_wdata[15]", "reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "CTRL is the partition's only writable register and uses bits 2 to 0 of a write; the register bus stays 32 bits wide for the APB data"
