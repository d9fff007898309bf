// Receive elastic buffer

module lnk_elastic_buffer
  import lnk_pkg::*;
(
  input  logic                 clk_rx,
  input  logic                 rx_rst_n,
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic                 phy_rx_valid,
  input  logic [FLIT_BITS-1:0] phy_rx_data,

  output logic                 flit_valid,
  output logic [FLIT_BITS-1:0] flit_data,
  output logic                 skip_deleted
);

  localparam int DEPTH = 8;
  localparam int POINTER_BITS = 4;
  localparam logic [POINTER_BITS-1:0] SKIP_LEVEL = 4'd4;

  function automatic logic [POINTER_BITS-1:0] to_gray(logic [POINTER_BITS-1:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [POINTER_BITS-1:0] from_gray(logic [POINTER_BITS-1:0] gray);
    logic [POINTER_BITS-1:0] value;
    value[POINTER_BITS-1] = gray[POINTER_BITS-1];
    for (int k = POINTER_BITS - 2; k >= 0; k--) begin
      value[k] = value[k+1] ^ gray[k];
    end
    return value;
  endfunction

  // clk_rx side
  logic                    in_valid;
  logic [FLIT_BITS-1:0]    in_data;
  logic [POINTER_BITS-1:0] wr_ptr;
  logic [POINTER_BITS-1:0] wr_ptr_gray;
  logic [POINTER_BITS-1:0] rd_ptr_synced;
  logic [POINTER_BITS-1:0] occupancy;
  logic                    delete_skip;
  logic                    write;
  logic                    skip_toggle;
  logic [FLIT_BITS-1:0]    stored [DEPTH];

  // clk_link side
  logic [POINTER_BITS-1:0] rd_ptr;
  logic [POINTER_BITS-1:0] rd_ptr_gray;
  logic [POINTER_BITS-1:0] wr_ptr_synced;
  logic                    empty;
  logic                    read_clk;
  logic                    skip_synced;
  logic                    skip_seen;

  // register the PHY flit beside the pins
  always_ff @(posedge clk_rx) begin
    if (!rx_rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= phy_rx_valid;
    end
  end

  always_ff @(posedge clk_rx) begin
    in_data <= phy_rx_data;
  end

  // bring the read pointer into clk_rx
  lnk_sync #(
    .WIDTH (POINTER_BITS)
  ) u_rd_ptr_sync (
    .clk   (clk_rx),
    .rst_n (rx_rst_n),
    .d     (rd_ptr_gray),
    .q     (rd_ptr_synced)
  );

  // drop a skip flit while four or more entries look full
  assign occupancy = wr_ptr - from_gray(rd_ptr_synced);
  assign delete_skip = in_valid && (in_data[HEADER_MSB -: 2] == FLIT_SKIP) && (occupancy >= SKIP_LEVEL);
  assign write = in_valid && !delete_skip && !occupancy[POINTER_BITS-1];

  always_ff @(posedge clk_rx) begin
    if (!rx_rst_n) begin
      wr_ptr <= '0;
      wr_ptr_gray <= '0;
      skip_toggle <= 1'b0;
    end else begin
      if (write) begin
        wr_ptr <= wr_ptr + 1'b1;
        wr_ptr_gray <= to_gray(wr_ptr + 1'b1);
      end
      if (delete_skip) begin
        skip_toggle <= ~skip_toggle;
      end
    end
  end

  // write one entry on its own gated clock
  for (genvar i = 0; i < DEPTH; i++) begin : entries
    logic                 load;
    logic                 entry_clk;
    logic [FLIT_BITS-1:0] data;

    assign load = write && (wr_ptr[POINTER_BITS-2:0] == i);

    lnk_icg u_gate (
      .clk     (clk_rx),
      .enable  (load),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= in_data;
    end

    assign stored[i] = data;
  end

  // bring the write pointer into clk_link
  lnk_sync #(
    .WIDTH (POINTER_BITS)
  ) u_wr_ptr_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (wr_ptr_gray),
    .q     (wr_ptr_synced)
  );

  // read one flit a cycle while not empty
  assign empty = (rd_ptr_gray == wr_ptr_synced);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_ptr <= '0;
      rd_ptr_gray <= '0;
      flit_valid <= 1'b0;
    end else begin
      flit_valid <= !empty;
      if (!empty) begin
        rd_ptr <= rd_ptr + 1'b1;
        rd_ptr_gray <= to_gray(rd_ptr + 1'b1);
      end
    end
  end

  lnk_icg u_read_gate (
    .clk     (clk),
    .enable  (!empty),
    .scan_en (scan_en),
    .gclk    (read_clk)
  );

  always_ff @(posedge read_clk) begin
    flit_data <= stored[rd_ptr[POINTER_BITS-2:0]];
  end

  // count skip deletions in clk_link
  lnk_sync #(
    .WIDTH (1)
  ) u_skip_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (skip_toggle),
    .q     (skip_synced)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skip_seen <= 1'b0;
    end else begin
      skip_seen <= skip_synced;
    end
  end

  assign skip_deleted = skip_synced ^ skip_seen;

endmodule
