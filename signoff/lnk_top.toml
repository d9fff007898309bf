include = ["signoff/lnk_top.limits.toml", "signoff/lnk_top.timing.toml", "signoff/lnk_top.power.toml"]
design = "design.json"
# Sign-off reads the top flat with its eight partitions, so every tool gets
# three times its time-out
patience = 3

# written by the flow
[files]
synth = "build/flow/lnk_top/results/asap7/lnk_top/base/1_2_yosys.v"
odb = "build/flow/lnk_top/results/asap7/lnk_top/base/6_final.odb"
gds = "build/flow/lnk_top/results/asap7/lnk_top/base/6_final.gds"

# The kit has no usable model of either memory, so our own stand in.
[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

# the hardened partition, placed eight times and simulated as its RTL
# The top is built on the partition's abstract without its M6 obstruction,
# because the global router takes M7 as unreachable over a fully blocked M1 to
# M6. The route hooks keep the top's wires off M6 over the partitions, and DRC
# reads the merged GDS.
[[macro]]
name = "lnk_port"
lef = "build/flow/lnk_top/lnk_port_routing.lef"
gds = "build/flow/lnk_port/results/asap7/lnk_port/base/6_final.gds"
lib = { slow = "build/flow/lnk_port/results/asap7/lnk_port/base/lnk_port_SS.lib", typical = "build/flow/lnk_port/results/asap7/lnk_port/base/lnk_port_TT.lib", fast = "build/flow/lnk_port/results/asap7/lnk_port/base/lnk_port_FF.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched on the database after synthesis, and functional mode holds scan_en and test_mode at 0"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_penable"]
reason = "the registers are 32-bit words, so the byte offset is not decoded, and the slave starts each transfer in the setup phase and holds apb_pready low until the access phase, so apb_penable adds nothing"
