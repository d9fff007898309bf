// Dictionary bank

module lnk_dict_bank
  import lnk_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // offered request, taken unless maintenance finds the bank busy
  input  logic                  req_offer,
  input  logic                  req_maint,
  input  logic [1:0]            req_op,
  input  logic [SET_BITS-1:0]   req_row,
  input  logic [FRAME_BITS-1:0] req_frame,
  input  logic [WAY_BITS-1:0]   req_way,
  input  logic                  req_perm,
  output logic                  busy,

  // result, registered after the compare
  output logic                  rsp_hit,
  output logic [WAY_BITS-1:0]   rsp_way,
  output logic                  rsp_done
);

  localparam int WAYS = 4;
  localparam int ENTRY_BITS = 64;
  localparam int ROW_BITS = WAYS * ENTRY_BITS;
  localparam int VALID_BIT = 63;

  // compare stage
  logic                  stage_clk;
  logic                  stage_valid;
  logic [1:0]            stage_op;
  logic [SET_BITS-1:0]   stage_row;
  logic [FRAME_BITS-1:0] stage_frame;
  logic [WAY_BITS-1:0]   stage_way;
  logic                  stage_perm;

  // write buffer and victim counter
  logic                  buffer_clk;
  logic                  buffer_load;
  logic                  buffer_valid;
  logic [SET_BITS-1:0]   buffer_row;
  logic [ROW_BITS-1:0]   buffer_data;
  logic [WAY_BITS-1:0]   victim;

  // SRAM
  logic                  req_valid;
  logic                  drain;
  logic                  ram_ce;
  logic [SET_BITS-1:0]   ram_addr;
  logic [ROW_BITS-1:0]   ram_rdata;

  // row as seen by the compare
  logic                  row_match;
  logic                  row_match_stage;
  logic                  row_match_buffer;
  logic                  forward;
  logic [ROW_BITS-1:0]   row_data;
  logic [ENTRY_BITS-1:0] entry [WAYS];
  logic [WAYS-1:0]       ram_valid;
  logic [WAYS-1:0]       ram_match;
  logic [WAYS-1:0]       buffer_entry_valid;
  logic [WAYS-1:0]       buffer_match;
  logic [WAYS-1:0]       entry_valid;
  logic [WAYS-1:0]       entry_match;
  logic [ROW_BITS-1:0]   merged;

  logic                  is_lookup;
  logic                  is_invalidate;
  logic                  is_clear;
  logic                  hit;
  logic [WAY_BITS-1:0]   hit_way;
  logic [WAYS-1:0]       fill_select;
  logic [WAY_BITS-1:0]   fill_way;
  logic [WAY_BITS-1:0]   target_way;
  logic                  may_write;
  logic                  install;
  logic                  write;

  // take the offer
  assign req_valid = req_offer & ~(req_maint & busy);

  // drain the buffer in a slot with no granted request
  assign drain = buffer_valid & ~req_valid;
  assign ram_ce = req_valid | buffer_valid;
  assign ram_addr = req_valid ? req_row : buffer_row;

  lnk_ram_64x256 u_ram (
    .clk   (clk),
    .ce    (ram_ce),
    .we    (drain),
    .addr  (ram_addr),
    .wdata (buffer_data),
    .rdata (ram_rdata)
  );

  // register the granted request
  lnk_icg u_stage_icg (
    .clk     (clk),
    .enable  (req_valid),
    .scan_en (scan_en),
    .gclk    (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage_op <= req_op;
    stage_row <= req_row;
    stage_frame <= req_frame;
    stage_way <= req_way;
    stage_perm <= req_perm;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= req_valid;
    end
  end

  // read through the buffered row
  // The row match is registered a cycle early, so the select is ready before
  // the SRAM data. Both candidate rows are compared and buffer_load picks.
  assign row_match_stage = req_row == stage_row;
  assign row_match_buffer = req_row == buffer_row;

  always_ff @(posedge clk) begin
    row_match <= buffer_load ? row_match_stage : row_match_buffer;
  end

  assign forward = buffer_valid & row_match;
  assign row_data = forward ? buffer_data : ram_rdata;

  // compare four ways of the SRAM row and of the buffered row
  // Both rows are compared and the read-through picks only the results, so
  // the wide select stays off the compare path.
  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      logic [ENTRY_BITS-1:0] ram_entry;
      logic [ENTRY_BITS-1:0] buffer_entry;
      ram_entry = ram_rdata[w*ENTRY_BITS +: ENTRY_BITS];
      buffer_entry = buffer_data[w*ENTRY_BITS +: ENTRY_BITS];
      ram_valid[w] = ram_entry[VALID_BIT];
      ram_match[w] = ram_valid[w] & (ram_entry[FRAME_BITS-1:0] == stage_frame);
      buffer_entry_valid[w] = buffer_entry[VALID_BIT];
      buffer_match[w] = buffer_entry_valid[w] & (buffer_entry[FRAME_BITS-1:0] == stage_frame);
      entry[w] = row_data[w*ENTRY_BITS +: ENTRY_BITS];
    end
  end

  assign entry_valid = forward ? buffer_entry_valid : ram_valid;
  assign entry_match = forward ? buffer_match : ram_match;

  assign is_lookup = stage_op == LKUP_LOOKUP;
  assign is_invalidate = stage_op == LKUP_INVALIDATE;
  assign is_clear = stage_op == LKUP_CLEAR;

  assign hit = is_lookup & (|entry_match);

  always_comb begin
    if (entry_match[0]) begin
      hit_way = 2'd0;
    end else if (entry_match[1]) begin
      hit_way = 2'd1;
    end else if (entry_match[2]) begin
      hit_way = 2'd2;
    end else begin
      hit_way = 2'd3;
    end
  end

  // pick the lowest invalid way, else the victim
  always_comb begin
    logic lower_valid;
    lower_valid = 1'b1;
    for (int w = 0; w < WAYS; w++) begin
      fill_select[w] = ~entry_valid[w] & lower_valid;
      lower_valid = lower_valid & entry_valid[w];
    end
    for (int w = 0; w < WAYS; w++) begin
      fill_select[w] = fill_select[w] | (lower_valid & (victim == WAY_BITS'(w)));
    end
  end

  always_comb begin
    fill_way = '0;
    for (int w = 0; w < WAYS; w++) begin
      fill_way = fill_way | ({WAY_BITS{fill_select[w]}} & WAY_BITS'(w));
    end
  end

  assign target_way = is_lookup ? fill_way : stage_way;

  // decide the write
  assign may_write = stage_valid & (~is_lookup | stage_perm);
  assign install = stage_valid & is_lookup & stage_perm & ~hit & ~buffer_valid;
  assign write = may_write & ~buffer_valid & (~is_lookup | ~hit);

  // merge the row for the buffer
  // The fill choice depends on the row just read, so it selects last.
  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      if (is_lookup && fill_select[w]) begin
        merged[w*ENTRY_BITS +: ENTRY_BITS] = {1'b1, {(ENTRY_BITS-FRAME_BITS-1){1'b0}}, stage_frame};
      end else if (is_clear) begin
        merged[w*ENTRY_BITS +: ENTRY_BITS] = '0;
      end else if (is_invalidate && stage_way == WAY_BITS'(w)) begin
        merged[w*ENTRY_BITS +: ENTRY_BITS] = {1'b0, entry[w][VALID_BIT-1:0]};
      end else begin
        merged[w*ENTRY_BITS +: ENTRY_BITS] = entry[w];
      end
    end
  end

  // load the buffer whenever it may be written
  // The row is loaded before the compare settles, and only buffer_valid
  // depends on the hit, which keeps the 256-bit enable off the compare path.
  assign buffer_load = may_write & ~buffer_valid;

  lnk_icg u_buffer_icg (
    .clk     (clk),
    .enable  (buffer_load),
    .scan_en (scan_en),
    .gclk    (buffer_clk)
  );

  always_ff @(posedge buffer_clk) begin
    buffer_row <= stage_row;
    buffer_data <= merged;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_valid <= 1'b0;
      victim <= '0;
    end else begin
      if (write) begin
        buffer_valid <= 1'b1;
      end else if (drain) begin
        buffer_valid <= 1'b0;
      end
      if (install) begin
        victim <= victim + 2'd1;
      end
    end
  end

  // keep maintenance out while the buffer is taken or about to be
  // Any request in the compare stage holds off maintenance, so the grant
  // depends on registers only.
  assign busy = buffer_valid | stage_valid;

  // register the result beside the bank
  // The crossbar routes it to the ports in the next cycle, so the compare
  // never crosses the band.
  always_ff @(posedge clk) begin
    rsp_hit <= hit;
    rsp_way <= hit ? hit_way : target_way;
    rsp_done <= write;
  end

endmodule
