// Transmit path

module lnk_tx
  import lnk_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // network
  input  logic         net_tx_valid,
  output logic         net_tx_ready,
  input  logic [191:0] net_tx_data,

  // PHY
  output logic [191:0] phy_tx_data,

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

  // link control
  input  logic         link_restart,
  input  logic         link_active,
  input  logic [1:0]   init_kind,
  input  logic         conf_req,

  // receive side
  input  logic [7:0]   rx_ack_seq,
  input  logic [3:0]   rx_epoch,
  input  logic         rx_nak_phase,
  input  logic         hdr_valid,
  input  logic [7:0]   hdr_ack,
  input  logic [3:0]   hdr_epoch,
  input  logic         hdr_nak_phase,

  // registers
  input  logic         compress_enable,
  input  logic         inject_crc_error,
  output logic [15:0]  events
);

  localparam int ENTRY_BITS = $clog2(PENDING_DEPTH);

  // ingress to compress
  logic                  word_valid;
  logic [191:0]          word_data;
  logic                  word_lookup;
  logic                  word_perm;
  logic                  op_valid;
  logic                  op_clear;
  logic [5:0]            op_id;
  logic                  ingress_empty;
  logic                  accepted;
  logic                  rows_clear;

  // pending table
  logic                  perm_ok;
  logic                  perm_grant;
  logic                  perm_return;
  logic                  inv_valid;
  logic [5:0]            inv_set;
  logic [1:0]            inv_way;
  logic [ENTRY_BITS-1:0] inv_entry;
  logic                  inv_issue;
  logic                  inv_done_valid;
  logic [ENTRY_BITS-1:0] inv_done_entry;
  logic                  inv_done;
  logic [5:0]            check_set;
  logic [1:0]            check_way;
  logic                  listed;
  logic                  install_valid;
  logic                  install_live;
  logic [3:0]            open_epoch;
  logic                  clear_done;
  logic [5:0]            clear_row;

  // compress to packer
  logic                  link_valid;
  logic [207:0]          link_word;
  logic                  link_short;
  logic                  compressed_event;
  logic                  install_event;
  logic                  lookup_won_event;

  // packer to builder
  logic                  packer_has_data;
  logic                  packer_empty;
  logic [6:0]            packer_avail;
  logic [135:0]          packer_payload;
  logic [16:0]           packer_mask;

  // builder and replay store
  logic                  send_data;
  logic                  send_replay;
  logic                  skip_slot;
  logic [11:0]           slot_count;
  logic                  confirm_wait;
  logic                  write_valid;
  logic [6:0]            write_seq;
  logic [135:0]          write_payload;
  logic [16:0]           write_mask;
  logic [135:0]          replay_payload;
  logic [7:0]            next_seq;
  logic [7:0]            replay_seq;
  logic                  replay_pending;
  logic                  replaying;
  logic                  replay_busy;
  logic                  nak_start;
  logic                  replay_done;
  logic                  echo;
  logic                  store_room;
  logic                  store_full;
  logic                  flush_empty;

  lnk_tx_ingress #(
    .ENTRY_BITS (ENTRY_BITS)
  ) u_ingress (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .restart         (link_restart),
    .net_tx_valid    (net_tx_valid),
    .net_tx_ready    (net_tx_ready),
    .net_tx_data     (net_tx_data),
    .link_active     (link_active),
    .replay_busy     (replay_busy),
    .nak_start       (nak_start),
    .store_room      (store_room),
    .confirm_wait    (confirm_wait),
    .slot_count      (slot_count),
    .packer_avail    (packer_avail),
    .compress_enable (compress_enable),
    .perm_ok         (perm_ok),
    .perm_grant      (perm_grant),
    .inv_valid       (inv_valid),
    .inv_set         (inv_set),
    .inv_way         (inv_way),
    .inv_entry       (inv_entry),
    .inv_issue       (inv_issue),
    .clear_done      (clear_done),
    .clear_row       (clear_row),
    .rows_clear      (rows_clear),
    .lkup_req_valid  (lkup_req_valid),
    .lkup_req_op     (lkup_req_op),
    .lkup_req_set    (lkup_req_set),
    .lkup_req_frame  (lkup_req_frame),
    .lkup_req_way    (lkup_req_way),
    .lkup_req_perm   (lkup_req_perm),
    .word_valid      (word_valid),
    .word_data       (word_data),
    .word_lookup     (word_lookup),
    .word_perm       (word_perm),
    .op_valid        (op_valid),
    .op_clear        (op_clear),
    .op_id           (op_id),
    .empty           (ingress_empty),
    .accepted        (accepted)
  );

  lnk_pending_table #(
    .ENTRY_BITS (ENTRY_BITS)
  ) u_pending (
    .clk            (clk),
    .rst_n          (rst_n),
    .restart        (link_restart),
    .hdr_valid      (hdr_valid),
    .hdr_epoch      (hdr_epoch),
    .nak_start      (nak_start),
    .replay_done    (replay_done),
    .perm_ok        (perm_ok),
    .perm_grant     (perm_grant),
    .inv_valid      (inv_valid),
    .inv_set        (inv_set),
    .inv_way        (inv_way),
    .inv_entry      (inv_entry),
    .inv_issue      (inv_issue),
    .check_set      (check_set),
    .check_way      (check_way),
    .listed         (listed),
    .perm_return    (perm_return),
    .install_valid  (install_valid),
    .install_live   (install_live),
    .open_epoch     (open_epoch),
    .inv_done_valid (inv_done_valid),
    .inv_done_entry (inv_done_entry),
    .inv_done       (inv_done)
  );

  lnk_tx_compress #(
    .ENTRY_BITS (ENTRY_BITS)
  ) u_compress (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .restart          (link_restart),
    .compress_enable  (compress_enable),
    .word_valid       (word_valid),
    .word_data        (word_data),
    .word_lookup      (word_lookup),
    .word_perm        (word_perm),
    .op_valid         (op_valid),
    .op_clear         (op_clear),
    .op_id            (op_id),
    .lkup_rsp_grant   (lkup_rsp_grant),
    .lkup_rsp_hit     (lkup_rsp_hit),
    .lkup_rsp_way     (lkup_rsp_way),
    .lkup_rsp_done    (lkup_rsp_done),
    .check_set        (check_set),
    .check_way        (check_way),
    .listed           (listed),
    .perm_return      (perm_return),
    .install_valid    (install_valid),
    .install_live     (install_live),
    .open_epoch       (open_epoch),
    .inv_done_valid   (inv_done_valid),
    .inv_done_entry   (inv_done_entry),
    .inv_done         (inv_done),
    .clear_done       (clear_done),
    .clear_row        (clear_row),
    .link_valid       (link_valid),
    .link_word        (link_word),
    .link_short       (link_short),
    .compressed_event (compressed_event),
    .install_event    (install_event),
    .lookup_won_event (lookup_won_event)
  );

  lnk_tx_packer u_packer (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .restart    (link_restart),
    .link_valid (link_valid),
    .link_word  (link_word),
    .link_short (link_short),
    .emit       (send_data),
    .has_data   (packer_has_data),
    .empty      (packer_empty),
    .avail      (packer_avail),
    .payload    (packer_payload),
    .mask       (packer_mask)
  );

  lnk_flit_builder u_builder (
    .clk              (clk),
    .rst_n            (rst_n),
    .restart          (link_restart),
    .link_active      (link_active),
    .init_kind        (init_kind),
    .conf_req         (conf_req),
    .inject_crc_error (inject_crc_error),
    .confirm_wait     (confirm_wait),
    .rx_ack_seq       (rx_ack_seq),
    .rx_epoch         (rx_epoch),
    .rx_nak_phase     (rx_nak_phase),
    .echo             (echo),
    .packer_has_data  (packer_has_data),
    .packer_payload   (packer_payload),
    .packer_mask      (packer_mask),
    .send_data        (send_data),
    .replay_pending   (replay_pending),
    .replaying        (replaying),
    .store_full       (store_full),
    .next_seq         (next_seq),
    .replay_seq       (replay_seq),
    .replay_payload   (replay_payload),
    .send_replay      (send_replay),
    .write_valid      (write_valid),
    .write_seq        (write_seq),
    .write_payload    (write_payload),
    .write_mask       (write_mask),
    .slot_count       (slot_count),
    .skip_slot        (skip_slot),
    .phy_tx_data      (phy_tx_data)
  );

  // the flush ends when no accepted word is left before the builder
  assign flush_empty = ingress_empty & ~link_valid & packer_empty;

  lnk_replay_store u_replay (
    .clk            (clk),
    .rst_n          (rst_n),
    .restart        (link_restart),
    .hdr_valid      (hdr_valid),
    .hdr_ack        (hdr_ack),
    .hdr_nak_phase  (hdr_nak_phase),
    .flush_empty    (flush_empty),
    .send_data      (send_data),
    .send_replay    (send_replay),
    .write_valid    (write_valid),
    .write_seq      (write_seq),
    .write_payload  (write_payload),
    .write_mask     (write_mask),
    .replay_payload (replay_payload),
    .next_seq       (next_seq),
    .replay_seq     (replay_seq),
    .replay_pending (replay_pending),
    .replaying      (replaying),
    .busy           (replay_busy),
    .nak_start      (nak_start),
    .replay_done    (replay_done),
    .echo           (echo),
    .store_room     (store_room),
    .store_full     (store_full)
  );

  // register the event vector for the counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      events <= '0;
    end else begin
      events <= {rows_clear, replay_busy, 5'b00000, skip_slot, nak_start, send_replay, send_data,
                 lookup_won_event, lkup_req_valid & (lkup_req_op == LKUP_LOOKUP), install_event,
                 compressed_event, accepted};
    end
  end

endmodule
