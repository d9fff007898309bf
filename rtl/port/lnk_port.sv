// Link port partition

module lnk_port
  import lnk_pkg::*;
(
  input  logic         clk_link,
  input  logic         rst_link_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,

  // network transmit
  input  logic         net_tx_valid,
  output logic         net_tx_ready,
  input  logic [191:0] net_tx_data,

  // network receive
  output logic         net_rx_valid,
  input  logic         net_rx_ready,
  output logic [191:0] net_rx_data,

  // PHY transmit
  output logic [191:0] phy_tx_data,

  // PHY receive
  input  logic         clk_rx,
  input  logic         rst_rx_n,
  input  logic         phy_rx_valid,
  input  logic [191:0] phy_rx_data,

  // lookup
  output logic         lkup_req_valid,
  output logic [1:0]   lkup_req_op,
  output logic [5:0]   lkup_req_set,
  output logic [39:0]  lkup_req_frame,
  output logic [1:0]   lkup_req_way,
  output logic         lkup_req_perm,
  input  logic         lkup_rsp_grant,
  input  logic         lkup_rsp_hit,
  input  logic [1:0]   lkup_rsp_way,
  input  logic         lkup_rsp_done,

  // committed copy
  output logic         cpy_rd_valid,
  output logic [7:0]   cpy_rd_index,
  input  logic [39:0]  cpy_rd_frame,
  output logic         cpy_wr_valid,
  output logic [7:0]   cpy_wr_index,
  output logic [39:0]  cpy_wr_frame,

  // register bus
  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [5:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata
);

  logic link_rst_n;
  logic rx_rst_n;
  logic rx_rst_link_n;

  // link control to transmit
  logic         link_restart;
  logic         link_active;
  logic [1:0]   init_kind;
  logic         conf_req;

  // receive to transmit: outgoing header fields
  logic [7:0]   rx_ack_seq;
  logic [3:0]   rx_epoch;
  logic         rx_nak_phase;

  // receive to transmit: fields of the far end's headers
  logic         hdr_valid;
  logic [7:0]   hdr_ack;
  logic [3:0]   hdr_epoch;
  logic         hdr_nak_phase;

  // receive to link control: init flits
  logic         init_valid;
  logic [7:0]   init_type;

  // register fields
  logic         compress_enable;
  logic         inject_crc_error;
  logic [15:0]  tx_events;
  logic [15:0]  rx_events;
  logic [7:0]   link_status;

  // release resets
  lnk_reset_sync u_link_reset (
    .clk       (clk_link),
    .rst_in_n  (rst_link_n),
    .test_mode (test_mode),
    .rst_out_n (link_rst_n)
  );

  lnk_reset_sync u_rx_reset (
    .clk       (clk_rx),
    .rst_in_n  (rst_rx_n),
    .test_mode (test_mode),
    .rst_out_n (rx_rst_n)
  );

  // rst_rx_n also empties the elastic buffer's read side
  lnk_reset_sync u_rx_link_reset (
    .clk       (clk_link),
    .rst_in_n  (rst_rx_n),
    .test_mode (test_mode),
    .rst_out_n (rx_rst_link_n)
  );

  lnk_tx u_tx (
    .clk              (clk_link),
    .rst_n            (link_rst_n),
    .scan_en          (scan_en),
    .net_tx_valid     (net_tx_valid),
    .net_tx_ready     (net_tx_ready),
    .net_tx_data      (net_tx_data),
    .phy_tx_data      (phy_tx_data),
    .lkup_req_valid   (lkup_req_valid),
    .lkup_req_op      (lkup_req_op),
    .lkup_req_set     (lkup_req_set),
    .lkup_req_frame   (lkup_req_frame),
    .lkup_req_way     (lkup_req_way),
    .lkup_req_perm    (lkup_req_perm),
    .lkup_rsp_grant   (lkup_rsp_grant),
    .lkup_rsp_hit     (lkup_rsp_hit),
    .lkup_rsp_way     (lkup_rsp_way),
    .lkup_rsp_done    (lkup_rsp_done),
    .link_restart     (link_restart),
    .link_active      (link_active),
    .init_kind        (init_kind),
    .conf_req         (conf_req),
    .rx_ack_seq       (rx_ack_seq),
    .rx_epoch         (rx_epoch),
    .rx_nak_phase     (rx_nak_phase),
    .hdr_valid        (hdr_valid),
    .hdr_ack          (hdr_ack),
    .hdr_epoch        (hdr_epoch),
    .hdr_nak_phase    (hdr_nak_phase),
    .compress_enable  (compress_enable),
    .inject_crc_error (inject_crc_error),
    .events           (tx_events)
  );

  lnk_rx u_rx (
    .clk_rx         (clk_rx),
    .rx_rst_n       (rx_rst_n),
    .clk            (clk_link),
    .rst_n          (link_rst_n),
    .rx_rst_link_n  (rx_rst_link_n),
    .scan_en        (scan_en),
    .phy_rx_valid   (phy_rx_valid),
    .phy_rx_data    (phy_rx_data),
    .net_rx_valid   (net_rx_valid),
    .net_rx_ready   (net_rx_ready),
    .net_rx_data    (net_rx_data),
    .cpy_rd_valid   (cpy_rd_valid),
    .cpy_rd_index   (cpy_rd_index),
    .cpy_rd_frame   (cpy_rd_frame),
    .cpy_wr_valid   (cpy_wr_valid),
    .cpy_wr_index   (cpy_wr_index),
    .cpy_wr_frame   (cpy_wr_frame),
    .link_restart   (link_restart),
    .link_active    (link_active),
    .rx_ack_seq     (rx_ack_seq),
    .rx_epoch       (rx_epoch),
    .rx_nak_phase   (rx_nak_phase),
    .hdr_valid      (hdr_valid),
    .hdr_ack        (hdr_ack),
    .hdr_epoch      (hdr_epoch),
    .hdr_nak_phase  (hdr_nak_phase),
    .init_valid     (init_valid),
    .init_type      (init_type),
    .events         (rx_events)
  );

  lnk_link_ctrl u_ctrl (
    .clk          (clk_link),
    .rst_n        (link_rst_n),
    .init_valid   (init_valid),
    .init_type    (init_type),
    .header_taken (hdr_valid),
    .link_restart (link_restart),
    .link_active  (link_active),
    .init_kind    (init_kind),
    .conf_req     (conf_req),
    .status       (link_status)
  );

  lnk_port_regs u_regs (
    .clk              (clk_link),
    .rst_n            (link_rst_n),
    .reg_req          (reg_req),
    .reg_write        (reg_write),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_ack          (reg_ack),
    .reg_rdata        (reg_rdata),
    .tx_events        (tx_events),
    .rx_events        (rx_events),
    .link_status      (link_status),
    .compress_enable  (compress_enable),
    .inject_crc_error (inject_crc_error)
  );

  // stitched after synthesis
  assign scan_out = 4'b0000;

endmodule
