// Decompression with its copy bank

module copy_read
  import lnk_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic                          link_restart,
  input  logic                          word_valid,
  input  logic [8*WORD_FULL_BYTES-1:0]  word_data,
  input  logic                          word_commit,
  output logic                          queue_pop,
  output logic [INDEX_BITS-1:0]         shadow_key,
  output logic                          shadow_search,
  output logic                          shadow_insert,
  output logic [FRAME_BITS-1:0]         shadow_frame_in,
  output logic                          shadow_drain,
  input  logic                          shadow_found,
  input  logic [FRAME_BITS-1:0]         shadow_frame,
  input  logic                          cpy_wr_valid,
  input  logic [INDEX_BITS-1:0]         cpy_wr_index,
  input  logic [FRAME_BITS-1:0]         cpy_wr_frame,
  output logic                          net_rx_valid,
  input  logic                          net_rx_ready,
  output logic [WORD_BITS-1:0]          net_rx_data
);

  logic                  cpy_rd_valid;
  logic [INDEX_BITS-1:0] cpy_rd_index;
  logic [FRAME_BITS-1:0] cpy_rd_frame;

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

  lnk_copy_bank u_bank (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .rd_valid (cpy_rd_valid),
    .rd_index (cpy_rd_index),
    .rd_frame (cpy_rd_frame),
    .wr_valid (cpy_wr_valid),
    .wr_index (cpy_wr_index),
    .wr_frame (cpy_wr_frame)
  );

endmodule
