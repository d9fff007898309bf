// Receive decompression and queue

module lnk_rx_decompress
  import lnk_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  link_restart,

  // unpacker
  input  logic                  word_valid,
  input  logic [8*WORD_FULL_BYTES-1:0] word_data,
  input  logic                  word_commit,
  output logic                  queue_pop,

  // shadow copy
  output logic [INDEX_BITS-1:0] shadow_key,
  output logic                  shadow_search,
  output logic                  shadow_insert,
  output logic [FRAME_BITS-1:0] shadow_frame_in,
  output logic                  shadow_drain,
  input  logic                  shadow_found,
  input  logic [FRAME_BITS-1:0] shadow_frame,

  // committed copy read
  output logic                  cpy_rd_valid,
  output logic [INDEX_BITS-1:0] cpy_rd_index,
  input  logic [FRAME_BITS-1:0] cpy_rd_frame,

  // network
  output logic                  net_rx_valid,
  input  logic                  net_rx_ready,
  output logic [WORD_BITS-1:0]  net_rx_data
);

  localparam int DEPTH = 8;
  localparam int SLOT_BITS = 3;
  localparam int HIGH_BITS = WORD_BITS - ADDR_BITS;
  localparam int LOW_BITS = FRAME_LSB;
  localparam int COPY_LATENCY = 4;

  // link word fields
  logic                  take;
  logic                  compressed;
  logic                  read_issue;
  logic [INDEX_BITS-1:0] reference;
  logic [INDEX_BITS-1:0] install_index;
  logic [HIGH_BITS-1:0]  word_high;
  logic [FRAME_BITS-1:0] word_frame;
  logic [LOW_BITS-1:0]   word_low;

  // queue slots
  logic [HIGH_BITS-1:0]  slot_high [DEPTH];
  logic [FRAME_BITS-1:0] slot_frame [DEPTH];
  logic [LOW_BITS-1:0]   slot_low [DEPTH];
  logic [DEPTH-1:0]      slot_valid;
  logic [DEPTH-1:0]      slot_ready;
  logic [SLOT_BITS-1:0]  write_slot;
  logic [SLOT_BITS-1:0]  head_slot;

  // frame fill pipeline, one stage a cycle of the copy read
  logic [COPY_LATENCY:0] fill_valid;
  logic [SLOT_BITS-1:0]  fill_slot [COPY_LATENCY+1];
  logic [FRAME_BITS-1:0] copy_frame;
  logic                  shadow_fill;
  logic                  copy_fill;

  logic                  out_valid;
  logic                  out_load;
  logic                  out_clk;

  // split the link word
  assign compressed = (word_data[8*WORD_FULL_BYTES-1 -: 2] == WORD_COMPRESSED);
  assign install_index = word_data[8*WORD_FULL_BYTES-9 -: INDEX_BITS];
  assign reference = word_data[ADDR_BITS-1 -: INDEX_BITS];
  assign word_high = word_data[WORD_BITS-1 -: HIGH_BITS];
  assign word_frame = word_data[ADDR_BITS-1 -: FRAME_BITS];
  assign word_low = compressed ? word_data[ADDR_BITS-INDEX_BITS-1 -: LOW_BITS] : word_data[LOW_BITS-1:0];

  // issue the copy read and search the shadow copy in the same cycle
  assign take = word_valid && !link_restart;
  assign read_issue = take && compressed;

  assign shadow_key = compressed ? reference : install_index;
  assign shadow_search = read_issue;
  assign shadow_insert = take && word_commit;
  assign shadow_frame_in = word_frame;
  assign shadow_drain = !read_issue;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cpy_rd_valid <= 1'b0;
      cpy_rd_index <= '0;
    end else begin
      cpy_rd_valid <= read_issue;
      if (read_issue) begin
        cpy_rd_index <= reference;
      end
    end
  end

  // follow each compressed word until its frame arrives
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_valid <= '0;
    end else begin
      fill_valid[0] <= read_issue;
      fill_valid[1] <= fill_valid[0] && !shadow_found;
      for (int s = 2; s <= COPY_LATENCY; s++) begin
        fill_valid[s] <= fill_valid[s-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    fill_slot[0] <= write_slot;
    for (int s = 1; s <= COPY_LATENCY; s++) begin
      fill_slot[s] <= fill_slot[s-1];
    end
    copy_frame <= cpy_rd_frame;
  end

  assign shadow_fill = fill_valid[0] && shadow_found;
  assign copy_fill = fill_valid[COPY_LATENCY];

  // write the word into its slot now and a compressed word's frame later
  for (genvar i = 0; i < DEPTH; i++) begin : g_slot
    logic                  write_here;
    logic                  shadow_here;
    logic                  copy_here;
    logic                  body_clk;
    logic                  frame_clk;
    logic [HIGH_BITS-1:0]  high;
    logic [FRAME_BITS-1:0] frame;
    logic [LOW_BITS-1:0]   low;

    assign write_here = take && (write_slot == i);
    assign shadow_here = shadow_fill && (fill_slot[0] == i);
    assign copy_here = copy_fill && (fill_slot[COPY_LATENCY] == i);

    lnk_icg u_body_gate (
      .clk     (clk),
      .enable  (write_here),
      .scan_en (scan_en),
      .gclk    (body_clk)
    );

    lnk_icg u_frame_gate (
      .clk     (clk),
      .enable  (write_here || shadow_here || copy_here),
      .scan_en (scan_en),
      .gclk    (frame_clk)
    );

    always_ff @(posedge body_clk) begin
      high <= word_high;
      low <= word_low;
    end

    always_ff @(posedge frame_clk) begin
      if (copy_here) begin
        frame <= copy_frame;
      end else if (shadow_here) begin
        frame <= shadow_frame;
      end else begin
        frame <= word_frame;
      end
    end

    assign slot_high[i] = high;
    assign slot_frame[i] = frame;
    assign slot_low[i] = low;
  end

  // track which slots hold words and which are complete
  assign out_load = slot_valid[head_slot] && slot_ready[head_slot] && (!out_valid || net_rx_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= '0;
      slot_ready <= '0;
      write_slot <= '0;
      head_slot <= '0;
    end else begin
      if (out_load) begin
        slot_valid[head_slot] <= 1'b0;
        head_slot <= head_slot + 1'b1;
      end
      if (shadow_fill) begin
        slot_ready[fill_slot[0]] <= 1'b1;
      end
      if (copy_fill) begin
        slot_ready[fill_slot[COPY_LATENCY]] <= 1'b1;
      end
      if (take) begin
        slot_valid[write_slot] <= 1'b1;
        slot_ready[write_slot] <= !compressed;
        write_slot <= write_slot + 1'b1;
      end
    end
  end

  // drive net_rx from a register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (out_load) begin
      out_valid <= 1'b1;
    end else if (net_rx_ready) begin
      out_valid <= 1'b0;
    end
  end

  lnk_icg u_out_gate (
    .clk     (clk),
    .enable  (out_load),
    .scan_en (scan_en),
    .gclk    (out_clk)
  );

  always_ff @(posedge out_clk) begin
    net_rx_data <= {slot_high[head_slot], slot_frame[head_slot], slot_low[head_slot]};
  end

  // hold valid low while the clk_link logic is in reset
  assign net_rx_valid = out_valid && rst_n;
  assign queue_pop = net_rx_valid && net_rx_ready;

endmodule
