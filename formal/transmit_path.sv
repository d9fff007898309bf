// The transmit path in functional mode: lnk_tx with scan_en held low and
// its inputs changing only at the rising edge of clk, as signals synchronous
// to clk_link do in the port. The reset may fall at any time and rises only
// at an edge, as it leaves lnk_reset_sync. Left free, an input may change
// while clk is high, which reaches the clock gates' latches and the SRAM
// pins within the cycle.

module transmit_path
  import lnk_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic         net_tx_valid,
  output logic         net_tx_ready,
  input  logic [191:0] net_tx_data,

  output logic [191:0] phy_tx_data,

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

  input  logic         link_restart,
  input  logic         link_active,
  input  logic [1:0]   init_kind,
  input  logic         conf_req,

  input  logic [7:0]   rx_ack_seq,
  input  logic [3:0]   rx_epoch,
  input  logic         rx_nak_phase,
  input  logic         hdr_valid,
  input  logic [7:0]   hdr_ack,
  input  logic [3:0]   hdr_epoch,
  input  logic         hdr_nak_phase,

  input  logic         compress_enable,
  input  logic         inject_crc_error,
  output logic [15:0]  events
);

  logic         rst_n_q;
  logic         net_tx_valid_q;
  logic [191:0] net_tx_data_q;
  logic         lkup_rsp_grant_q;
  logic         lkup_rsp_hit_q;
  logic [1:0]   lkup_rsp_way_q;
  logic         lkup_rsp_done_q;
  logic         link_restart_q;
  logic         link_active_q;
  logic [1:0]   init_kind_q;
  logic         conf_req_q;
  logic [7:0]   rx_ack_seq_q;
  logic [3:0]   rx_epoch_q;
  logic         rx_nak_phase_q;
  logic         hdr_valid_q;
  logic [7:0]   hdr_ack_q;
  logic [3:0]   hdr_epoch_q;
  logic         hdr_nak_phase_q;
  logic         compress_enable_q;
  logic         inject_crc_error_q;

  // the reset falls at once and rises at an edge, as in lnk_reset_sync
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rst_n_q <= 1'b0;
    end else begin
      rst_n_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    net_tx_valid_q <= net_tx_valid;
    net_tx_data_q <= net_tx_data;
    lkup_rsp_grant_q <= lkup_rsp_grant;
    lkup_rsp_hit_q <= lkup_rsp_hit;
    lkup_rsp_way_q <= lkup_rsp_way;
    lkup_rsp_done_q <= lkup_rsp_done;
    link_restart_q <= link_restart;
`ifdef LINK_RULE
    // Hold lnk_link_ctrl's rule, which sets link_restart on every edge that
    // leaves LINK_ACTIVE: once active, the link falls only with a restart.
    link_active_q <= (link_active_q && !link_restart) ? 1'b1 : link_active;
`else
    link_active_q <= link_active;
`endif
    init_kind_q <= init_kind;
    conf_req_q <= conf_req;
    rx_ack_seq_q <= rx_ack_seq;
    rx_epoch_q <= rx_epoch;
    rx_nak_phase_q <= rx_nak_phase;
    hdr_valid_q <= hdr_valid;
    hdr_ack_q <= hdr_ack;
    hdr_epoch_q <= hdr_epoch;
    hdr_nak_phase_q <= hdr_nak_phase;
    compress_enable_q <= compress_enable;
    inject_crc_error_q <= inject_crc_error;
  end

  lnk_tx u_tx (
    .clk              (clk),
    .rst_n            (rst_n_q),
    .scan_en          (1'b0),
    .net_tx_valid     (net_tx_valid_q),
    .net_tx_ready     (net_tx_ready),
    .net_tx_data      (net_tx_data_q),
    .phy_tx_data      (phy_tx_data),
    .lkup_req_valid   (lkup_req_valid),
    .lkup_req_op      (lkup_req_op),
    .lkup_req_set     (lkup_req_set),
    .lkup_req_frame   (lkup_req_frame),
    .lkup_req_way     (lkup_req_way),
    .lkup_req_perm    (lkup_req_perm),
    .lkup_rsp_grant   (lkup_rsp_grant_q),
    .lkup_rsp_hit     (lkup_rsp_hit_q),
    .lkup_rsp_way     (lkup_rsp_way_q),
    .lkup_rsp_done    (lkup_rsp_done_q),
    .link_restart     (link_restart_q),
    .link_active      (link_active_q),
    .init_kind        (init_kind_q),
    .conf_req         (conf_req_q),
    .rx_ack_seq       (rx_ack_seq_q),
    .rx_epoch         (rx_epoch_q),
    .rx_nak_phase     (rx_nak_phase_q),
    .hdr_valid        (hdr_valid_q),
    .hdr_ack          (hdr_ack_q),
    .hdr_epoch        (hdr_epoch_q),
    .hdr_nak_phase    (hdr_nak_phase_q),
    .compress_enable  (compress_enable_q),
    .inject_crc_error (inject_crc_error_q),
    .events           (events)
  );

endmodule
