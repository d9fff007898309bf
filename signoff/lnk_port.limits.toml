kind = "block"
kit = "asap7"
cells = 46000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram7_64x256 = 5.0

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
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# Outline at RTL freeze: 52% utilization of the frozen RTL's routed cells
# (6,278 um2) and its two replay SRAMs (3,112 um2) gives an 18,058 um2 core,
# and with a 1.08 um ring an outline of about 18,750 um2.
[[goal]]
figure = "die_area_um2"
max = 18750
