// Receive path

module lnk_rx
  import lnk_pkg::*;
(
  input  logic                  clk_rx,
  input  logic                  rx_rst_n,
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  rx_rst_link_n,
  input  logic                  scan_en,

  input  logic                  phy_rx_valid,
  input  logic [FLIT_BITS-1:0]  phy_rx_data,

  output logic                  net_rx_valid,
  input  logic                  net_rx_ready,
  output logic [WORD_BITS-1:0]  net_rx_data,

  output logic                  cpy_rd_valid,
  output logic [INDEX_BITS-1:0] cpy_rd_index,
  input  logic [FRAME_BITS-1:0] cpy_rd_frame,
  output logic                  cpy_wr_valid,
  output logic [INDEX_BITS-1:0] cpy_wr_index,
  output logic [FRAME_BITS-1:0] cpy_wr_frame,

  input  logic                  link_restart,
  input  logic                  link_active,

  output logic [SEQ_BITS-1:0]   rx_ack_seq,
  output logic [EPOCH_BITS-1:0] rx_epoch,
  output logic                  rx_nak_phase,

  output logic                  hdr_valid,
  output logic [SEQ_BITS-1:0]   hdr_ack,
  output logic [EPOCH_BITS-1:0] hdr_epoch,
  output logic                  hdr_nak_phase,

  output logic                  init_valid,
  output logic [7:0]            init_type,

  output logic [15:0]           events
);

  // elastic buffer to check
  logic                    flit_valid;
  logic [FLIT_BITS-1:0]    flit_data;
  logic                    skip_deleted;

  // check to unpacker
  logic                    data_flit;
  logic                    accept;
  logic                    rewind;
  logic [PAYLOAD_BITS-1:0] payload;
  logic [EPOCH_BITS-1:0]   committed_epoch;
  logic                    word_ends;
  logic                    queue_room;
  logic                    end_commit;

  // unpacker to decompression
  logic                    word_valid;
  logic [8*WORD_FULL_BYTES-1:0] word_data;
  logic                    word_commit;
  logic                    queue_pop;

  // decompression to shadow copy
  logic [INDEX_BITS-1:0]   shadow_key;
  logic                    shadow_search;
  logic                    shadow_insert;
  logic [FRAME_BITS-1:0]   shadow_frame_in;
  logic                    shadow_drain;
  logic                    shadow_found;
  logic [FRAME_BITS-1:0]   shadow_frame;

  logic                    crc_error;
  logic                    nak_started;
  logic                    queue_refused;
  logic                    waiting;

  lnk_elastic_buffer u_ebuf (
    .clk_rx       (clk_rx),
    .rx_rst_n     (rx_rst_n),
    .clk          (clk),
    .rst_n        (rx_rst_link_n),
    .scan_en      (scan_en),
    .phy_rx_valid (phy_rx_valid),
    .phy_rx_data  (phy_rx_data),
    .flit_valid   (flit_valid),
    .flit_data    (flit_data),
    .skip_deleted (skip_deleted)
  );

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

  lnk_rx_unpacker u_unpack (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .link_restart    (link_restart),
    .data_flit       (data_flit),
    .accept          (accept),
    .rewind          (rewind),
    .payload         (payload),
    .committed_epoch (committed_epoch),
    .word_ends       (word_ends),
    .queue_room      (queue_room),
    .end_commit      (end_commit),
    .queue_pop       (queue_pop),
    .word_valid      (word_valid),
    .word_data       (word_data),
    .word_commit     (word_commit)
  );

  lnk_shadow_copy u_shadow (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .link_restart (link_restart),
    .key          (shadow_key),
    .search       (shadow_search),
    .insert       (shadow_insert),
    .insert_frame (shadow_frame_in),
    .found        (shadow_found),
    .found_frame  (shadow_frame),
    .drain        (shadow_drain),
    .cpy_wr_valid (cpy_wr_valid),
    .cpy_wr_index (cpy_wr_index),
    .cpy_wr_frame (cpy_wr_frame)
  );

  lnk_rx_decompress u_decomp (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .link_restart    (link_restart),
    .word_valid      (word_valid),
    .word_data       (word_data),
    .word_commit     (word_commit),
    .queue_pop       (queue_pop),
    .shadow_key      (shadow_key),
    .shadow_search   (shadow_search),
    .shadow_insert   (shadow_insert),
    .shadow_frame_in (shadow_frame_in),
    .shadow_drain    (shadow_drain),
    .shadow_found    (shadow_found),
    .shadow_frame    (shadow_frame),
    .cpy_rd_valid    (cpy_rd_valid),
    .cpy_rd_index    (cpy_rd_index),
    .cpy_rd_frame    (cpy_rd_frame),
    .net_rx_valid    (net_rx_valid),
    .net_rx_ready    (net_rx_ready),
    .net_rx_data     (net_rx_data)
  );

  // register the event vector for the counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      events <= '0;
    end else begin
      events <= {waiting, 9'b0, queue_refused, skip_deleted, nak_started, crc_error, accept, queue_pop};
    end
  end

endmodule
