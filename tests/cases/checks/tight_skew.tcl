# Impossible skew limit

# Allow 1 ps of skew, which no clock tree meets
set limit(clk_link_skew_ps) 1.0
set limit(clk_rx_skew_ps) 1.0
