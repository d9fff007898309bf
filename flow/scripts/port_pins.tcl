# Partition pins

source $::env(FLOW_DIR)/scripts/pin_rows.tcl
set ::pin_layer_horizontal M4
set ::pin_layer_vertical M5

set die [[ord::get_db_block] getDieArea]
set width [expr {[$die dx] / 1000.0}]
set height [expr {[$die dy] / 1000.0}]
set middle_x [expr {$width / 2}]
set middle_y [expr {$height / 2}]

# Network on the west edge, transmit in the north half
place_pin_row [port_bits {net_tx_valid net_tx_ready net_tx_data}] west [expr {$height - 2}] [expr {$middle_y + 1}]
place_pin_row [port_bits {net_rx_valid net_rx_ready net_rx_data}] west [expr {$middle_y - 1}] 2

# PHY on the east edge, clk_rx next to the middle
place_pin_row [port_bits {phy_tx_data}] east [expr {$height - 2}] [expr {$middle_y + 1}]
place_pin_row [port_bits {clk_rx rst_rx_n phy_rx_valid phy_rx_data}] east [expr {$middle_y - 1}] 2

# Band side: lookup and copy buses in the west half, register bus next to the middle
place_pin_row [port_bits {lkup_req_valid lkup_req_op lkup_req_set lkup_req_frame lkup_req_way lkup_req_perm
  lkup_rsp_grant lkup_rsp_hit lkup_rsp_way lkup_rsp_done
  cpy_rd_valid cpy_rd_index cpy_rd_frame cpy_wr_valid cpy_wr_index cpy_wr_frame}] \
  south 4 [expr {0.29 * $width}]
place_pin_row [port_bits {reg_req reg_write reg_addr reg_wdata reg_ack reg_rdata}] \
  south [expr {0.30 * $width}] [expr {$middle_x - 2}]

# Clock in the middle of the band side, then reset and test
place_pin_row clk_link south [expr {$middle_x - 0.5}] [expr {$middle_x + 0.5}]
place_pin_row [port_bits {rst_link_n scan_en test_mode scan_in scan_out}] \
  south [expr {$middle_x + 2}] [expr {$middle_x + 8}]
