// Committed copy bank

module lnk_copy_bank
  import lnk_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    rd_valid,
  input  logic [INDEX_BITS-1:0]   rd_index,
  output logic [FRAME_BITS-1:0]   rd_frame,
  input  logic                    wr_valid,
  input  logic [INDEX_BITS-1:0]   wr_index,
  input  logic [FRAME_BITS-1:0]   wr_frame
);

  localparam int ENTRY_BITS = 64;

  logic                  access_clk;
  logic                  access_valid;
  logic                  access_write;
  logic [INDEX_BITS-1:0] access_index;
  logic [FRAME_BITS-1:0] access_frame;
  logic                  read_pending;
  logic                  frame_clk;
  logic [ENTRY_BITS-1:0] ram_rdata;

  // register the port's access
  // A read and a write in one cycle break the bus rules. The read is then
  // done and the write dropped.
  lnk_icg u_access_icg (
    .clk     (clk),
    .enable  (rd_valid | wr_valid),
    .scan_en (scan_en),
    .gclk    (access_clk)
  );

  always_ff @(posedge access_clk) begin
    access_write <= ~rd_valid;
    access_index <= rd_valid ? rd_index : wr_index;
    access_frame <= wr_frame;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_valid <= 1'b0;
      read_pending <= 1'b0;
    end else begin
      access_valid <= rd_valid | wr_valid;
      read_pending <= access_valid & ~access_write;
    end
  end

  lnk_ram_256x64 u_ram (
    .clk   (clk),
    .ce    (access_valid),
    .we    (access_write),
    .addr  (access_index),
    .wdata ({{(ENTRY_BITS-FRAME_BITS){1'b0}}, access_frame}),
    .rdata (ram_rdata)
  );

  // register the read data
  lnk_icg u_frame_icg (
    .clk     (clk),
    .enable  (read_pending),
    .scan_en (scan_en),
    .gclk    (frame_clk)
  );

  always_ff @(posedge frame_clk) begin
    rd_frame <= ram_rdata[FRAME_BITS-1:0];
  end

endmodule
