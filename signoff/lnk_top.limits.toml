kind = "block"
kit = "asap7"
cells = 36000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram7_64x256 = 5.0
macro_mw.fakeram_256x64 = 3.0

[[timing.clock]]
name = "clk_link"
modes = ["func"]
period_ns = 0.903
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "clk_rx*"
modes = ["func"]
period_ns = 0.903
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.port]]
name = "net*"
modes = ["func"]
input_ns = [0.050, 0.380]
output_ns = [0.0, 0.380]

[[timing.port]]
name = "phy*_tx_*"
modes = ["func"]
output_ns = [0.0, 0.450]

[[timing.port]]
name = "phy*_rx_*"
modes = ["func"]
input_ns = [0.050, 0.450]

[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.050, 4.0]
output_ns = [0.0, 4.0]

[[goal]]
figure = "bench_link_gbps"
min = 212.5

[[goal]]
figure = "bench_lookup_win_pct"
min = 50.0

[[goal]]
figure = "bench_tx_latency_max"
max = 13

# A good flit leaving the elastic buffer reaches the first lookup that may hit
# the entries it acknowledges in at most 6 clk_link cycles.
[[goal]]
figure = "bench_commit_lookup_max"
max = 6

# Outline at RTL freeze: eight partitions of at most 18,750 um2 at 52%
# utilization, six channels of 9.72 um, the SRAM band of 212.76 um and the
# margins of the routed top (255.744 um wide) give about 229,000 um2.
[[goal]]
figure = "die_area_um2"
max = 229000
