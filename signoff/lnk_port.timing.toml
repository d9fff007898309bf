# Partition timing: modes, port budgets and crossings

[[mode]]
name = "func"
sdc = ["constraints/lnk_port.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lnk_port.sdc"]

# Functional budgets, from the transmit pipeline and the top's share of each
# path (doc/constraints.rst)
[[timing.port]]
name = ["net_*"]
modes = ["func"]
input_ns = [0.050, 0.500]
output_ns = [0.0, 0.500]

[[timing.port]]
name = ["phy_tx_*"]
modes = ["func"]
output_ns = [0.0, 0.570]

[[timing.port]]
name = ["phy_rx_*"]
modes = ["func"]
input_ns = [0.050, 0.530]
against = "pin"

[[timing.port]]
name = ["lkup_*", "cpy_*", "reg_*"]
modes = ["func"]
input_ns = [0.050, 0.650]
output_ns = [0.0, 0.600]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.050, 0.050]
output_ns = [0.0, 0.050]

# Shift budgets, against the test clock
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.050, 4.0]
output_ns = [0.0, 4.0]

# Drivers and loads
[[timing.port]]
name = ["net_*", "phy_*", "clk_rx", "rst_rx_n"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 7.5

[[timing.port]]
name = ["lkup_*", "cpy_*", "reg_*", "clk_link", "rst_link_n", "scan_*", "test_mode"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 2.6

[timing]
max_delay_ns = 0.903

# Elastic buffer
[[crossing]]
scheme = "synchroniser"
from = ["u_rx.u_ebuf.wr_ptr*", "u_rx.u_ebuf.rd_ptr*"]
to = ["u_rx.u_ebuf.u_wr_ptr_sync.stage1*", "u_rx.u_ebuf.u_rd_ptr_sync.stage1*"]
reason = "Gray pointers, each bit through a two-flop synchronizer; synthesis may take a top bit from the binary pointer"

[[crossing]]
scheme = "synchroniser"
from = ["u_rx.u_ebuf.skip_toggle*"]
to = ["u_rx.u_ebuf.u_skip_sync.stage1*"]
reason = "a toggle that flips once for each deleted skip flit"

[[crossing]]
scheme = "qualified"
from = ["u_rx.u_ebuf.entries*"]
reason = "an entry is read only once the synchronized write pointer shows it written"

# Resets, whose synchronizers test mode bypasses
[[crossing]]
scheme = "reset"
from = ["rst_link_n", "rst_rx_n"]
modes = ["func"]
reason = "asserted asynchronously and released through lnk_reset_sync in each domain"
