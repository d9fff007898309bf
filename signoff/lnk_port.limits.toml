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
