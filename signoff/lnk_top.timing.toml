# Top timing: modes, port budgets and crossings

[[mode]]
name = "func"
sdc = ["constraints/lnk_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lnk_top.sdc"]

# Scan ports are not used in functional operation (doc/constraints.rst)
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.050, 0.050]
output_ns = [0.0, 0.050]

# Shift budgets, against the test clocks
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.050, 4.0]
output_ns = [0.0, 4.0]

# Drivers and loads
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 7.5

[timing]
max_delay_ns = 0.903

# Partition pins, whose receive resets are synchronized inside each partition
# (the link reset reaches them from a clk_link register of the top)
[[crossing]]
scheme = "other"
from = ["rst_rx*_n"]
to = ["u_port*"]
modes = ["func"]
reason = "each partition releases its receive reset through its own lnk_reset_sync, and its own sign-off checks it"

# APB bridge
[[crossing]]
scheme = "synchroniser"
from = ["*"]
to = ["u_apb.u_req_sync.stage1*", "u_apb.u_ack_sync.stage1*", "u_apb.u_link_reset_sync.stage1*"]
reason = "request and acknowledge levels of the four-phase handshake, and the link reset status, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb.hold_addr*", "u_apb.hold_wdata*", "u_apb.hold_write*"]
reason = "held from the request until the acknowledge, and taken on clk_link after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_apb.link_rdata*", "u_apb.link_error*"]
reason = "held from the acknowledge, and taken on pclk after the synchronized acknowledge"

# Resets, whose synchronizers test mode bypasses
[[crossing]]
scheme = "reset"
from = ["rst_link_n", "presetn"]
modes = ["func"]
reason = "asserted asynchronously and released through lnk_reset_sync in each domain"
