// Unpacker and receive queue

module receive_queue
  import lnk_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    link_restart,
  input  logic                    data_flit,
  input  logic                    accept,
  input  logic                    rewind,
  input  logic [PAYLOAD_BITS-1:0] payload,
  input  logic [EPOCH_BITS-1:0]   committed_epoch,
  output logic                    word_ends,
  output logic                    queue_room,
  output logic                    end_commit,
  output logic [INDEX_BITS-1:0]   shadow_key,
  output logic                    shadow_search,
  output logic                    shadow_insert,
  output logic [FRAME_BITS-1:0]   shadow_frame_in,
  output logic                    shadow_drain,
  input  logic                    shadow_found,
  input  logic [FRAME_BITS-1:0]   shadow_frame,
  output logic                    cpy_rd_valid,
  output logic [INDEX_BITS-1:0]   cpy_rd_index,
  input  logic [FRAME_BITS-1:0]   cpy_rd_frame,
  output logic                    net_rx_valid,
  input  logic                    net_rx_ready,
  output logic [WORD_BITS-1:0]    net_rx_data
);

  logic                         queue_pop;
  logic                         word_valid;
  logic [8*WORD_FULL_BYTES-1:0] word_data;
  logic                         word_commit;

  // Functional mode holds scan_en low. A clock gate opened by scan_en would
  // load the output register from a free slot.
  logic                         scan_en;

  assign scan_en = 1'b0;

  // The check accepts only a good data flit outside a restart, and refuses
  // one in which a word ends while eight words are reserved.
  always_comb begin
    assume (!accept || data_flit);
    assume (!accept || !link_restart);
    assume (!(accept && word_ends && !queue_room));
  end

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

endmodule
