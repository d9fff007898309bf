// Transmit control without the packer and flit builder

module transmit_control
  import lnk_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          link_restart,
  input  logic          link_active,
  input  logic          compress_enable,

  // network
  input  logic          net_tx_valid,
  output logic          net_tx_ready,
  input  logic [191:0]  net_tx_data,

  // lookup
  output logic          lkup_req_valid,
  output logic [1:0]    lkup_req_op,
  output logic [5:0]    lkup_req_set,
  output logic [39:0]   lkup_req_frame,
  output logic [1:0]    lkup_req_way,
  output logic          lkup_req_perm,
  input  logic          lkup_rsp_grant,
  input  logic          lkup_rsp_hit,
  input  logic [1:0]    lkup_rsp_way,
  input  logic          lkup_rsp_done,

  // far end's headers
  input  logic          hdr_valid,
  input  logic [7:0]    hdr_ack,
  input  logic [3:0]    hdr_epoch,
  input  logic          hdr_nak_phase,

  // packer and flit builder, left free
  input  logic          confirm_wait,
  input  logic [11:0]   slot_count,
  input  logic [6:0]    packer_avail,
  input  logic          packer_empty,
  input  logic          send_data,
  input  logic          send_replay,
  input  logic          write_valid,
  input  logic [6:0]    write_seq,
  input  logic [135:0]  write_payload,
  input  logic [16:0]   write_mask,

  // results
  output logic          link_valid,
  output logic [207:0]  link_word,
  output logic          link_short,
  output logic          compressed_event,
  output logic          install_event,
  output logic          lookup_won_event,
  output logic          accepted,
  output logic          rows_clear,
  output logic [135:0]  replay_payload,
  output logic [7:0]    next_seq,
  output logic [7:0]    replay_seq,
  output logic          replay_pending,
  output logic          replaying,
  output logic          replay_busy,
  output logic          echo,
  output logic          store_room,
`ifdef FLUSH_RULE
  output logic          window_outside,
`endif
  output logic          store_full
);

  localparam int ENTRY_BITS = $clog2(PENDING_DEPTH);

  logic                  word_valid;
  logic [191:0]          word_data;
  logic                  word_lookup;
  logic                  word_perm;
  logic                  op_valid;
  logic                  op_clear;
  logic [5:0]            op_id;
  logic                  ingress_empty;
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
  logic                  nak_start;
  logic                  replay_done;
  logic                  flush_empty;
  logic                  scan_en;

  // functional mode
  assign scan_en = 1'b0;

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

  // the flush ends when no accepted word is left before the packer
  assign flush_empty = ingress_empty & ~link_valid & packer_empty;

`ifdef FLUSH_RULE
  // The flush ends with the ingress empty, and ready stays low from the NAK to
  // the end of the replay, so no word is looked up or installed while it runs.
  always_comb begin
`ifdef RULE_CHECK
    assert (!replaying || ingress_empty);
`else
    assume (!replaying || ingress_empty);
`endif
  end

  // Compare the rollback window outside the replay, which makes the miter
  // inductive.
  assign window_outside = u_pending.window & ~replaying;
`endif

endmodule
