// Receive check acceptance rule

module check_rule
  import lnk_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 flit_valid,
  input  logic [FLIT_BITS-1:0] flit_data,
  input  logic                 link_restart,
  input  logic                 link_active,
  input  logic                 word_ends,
  input  logic                 queue_room,
  input  logic                 end_commit
);

  logic                    data_flit;
  logic                    accept;
  logic                    rewind;
  logic [PAYLOAD_BITS-1:0] payload;
  logic [EPOCH_BITS-1:0]   committed_epoch;
  logic [SEQ_BITS-1:0]     rx_ack_seq;
  logic [EPOCH_BITS-1:0]   rx_epoch;
  logic                    rx_nak_phase;
  logic                    hdr_valid;
  logic [SEQ_BITS-1:0]     hdr_ack;
  logic [EPOCH_BITS-1:0]   hdr_epoch;
  logic                    hdr_nak_phase;
  logic                    init_valid;
  logic [7:0]              init_type;
  logic                    crc_error;
  logic                    nak_started;
  logic                    queue_refused;
  logic                    waiting;

  lnk_rx_check u_check (
    .clk             (clk),
    .rst_n           (rst_n),
    .flit_valid      (flit_valid),
    .flit_data       (flit_data),
    .link_restart    (link_restart),
    .link_active     (link_active),
    .word_ends       (word_ends),
    .queue_room      (queue_room),
    .end_commit      (end_commit),
    .data_flit       (data_flit),
    .accept          (accept),
    .rewind          (rewind),
    .payload         (payload),
    .committed_epoch (committed_epoch),
    .rx_ack_seq      (rx_ack_seq),
    .rx_epoch        (rx_epoch),
    .rx_nak_phase    (rx_nak_phase),
    .hdr_valid       (hdr_valid),
    .hdr_ack         (hdr_ack),
    .hdr_epoch       (hdr_epoch),
    .hdr_nak_phase   (hdr_nak_phase),
    .init_valid      (init_valid),
    .init_type       (init_type),
    .crc_error       (crc_error),
    .nak_started     (nak_started),
    .queue_refused   (queue_refused),
    .waiting         (waiting)
  );

  // accept only a data flit outside a restart, and none that would end a
  // word with eight words reserved
  always_comb begin
    assert (!accept || data_flit);
    assert (!accept || !link_restart);
    assert (!(accept && word_ends && !queue_room));
  end

endmodule
