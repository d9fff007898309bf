// Receiver shadow copy

module lnk_shadow_copy
  import lnk_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  link_restart,

  // search and insert, one of them a cycle
  input  logic [INDEX_BITS-1:0] key,
  input  logic                  search,
  input  logic                  insert,
  input  logic [FRAME_BITS-1:0] insert_frame,

  // search result, one cycle after the search
  output logic                  found,
  output logic [FRAME_BITS-1:0] found_frame,

  // copy write of the oldest entry
  input  logic                  drain,
  output logic                  cpy_wr_valid,
  output logic [INDEX_BITS-1:0] cpy_wr_index,
  output logic [FRAME_BITS-1:0] cpy_wr_frame
);

  localparam int DEPTH = PENDING_DEPTH;
  localparam int POINTER_BITS = $clog2(DEPTH);

  logic [INDEX_BITS-1:0]   entry_index [DEPTH];
  logic [FRAME_BITS-1:0]   entry_frame [DEPTH];
  logic [DEPTH-1:0]        entry_valid;
  logic [POINTER_BITS:0]   head;
  logic [POINTER_BITS:0]   tail;
  logic                    occupied;
  logic [DEPTH-1:0]        match;
  logic [DEPTH-1:0]        match_held;
  logic                    write_out;
  logic                    write_clk;
  logic [POINTER_BITS:0]   head_next;
  logic [POINTER_BITS:0]   tail_next;

  // compare the key with every waiting entry
  always_comb begin
    for (int k = 0; k < DEPTH; k++) begin
      match[k] = entry_valid[k] && (entry_index[k] == key);
    end
  end

  // write the oldest entry in a cycle with no read
  assign occupied = (head != tail);
  assign write_out = drain && occupied;

  // Step a pointer through the DEPTH entries and toggle its top bit at the
  // wrap, so that a depth that is not a power of two uses every entry.
  function automatic logic [POINTER_BITS:0] step(logic [POINTER_BITS:0] pointer);
    if (pointer[POINTER_BITS-1:0] == POINTER_BITS'(DEPTH - 1)) begin
      return {~pointer[POINTER_BITS], POINTER_BITS'(0)};
    end
    return pointer + 1'b1;
  endfunction

  assign head_next = step(head);
  assign tail_next = step(tail);

  // Retire an older entry of the same index at insert, so that at most one
  // entry matches a search. The younger entry is written later and covers it.
  always_ff @(posedge clk) begin
    if (!rst_n || link_restart) begin
      entry_valid <= '0;
      head <= '0;
      tail <= '0;
    end else begin
      if (write_out) begin
        entry_valid[head[POINTER_BITS-1:0]] <= 1'b0;
        head <= head_next;
      end
      if (insert) begin
        for (int k = 0; k < DEPTH; k++) begin
          if (match[k]) begin
            entry_valid[k] <= 1'b0;
          end
        end
        entry_valid[tail[POINTER_BITS-1:0]] <= 1'b1;
        tail <= tail_next;
      end
    end
  end

  // store each entry on its own gated clock
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic                  load;
    logic                  entry_clk;
    logic [INDEX_BITS-1:0] index;
    logic [FRAME_BITS-1:0] frame;

    assign load = insert && (tail[POINTER_BITS-1:0] == i);

    lnk_icg u_gate (
      .clk     (clk),
      .enable  (load),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      index <= key;
      frame <= insert_frame;
    end

    assign entry_index[i] = index;
    assign entry_frame[i] = frame;
  end

  // select the matching frame in the next cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      match_held <= '0;
    end else begin
      match_held <= search ? match : '0;
    end
  end

  always_comb begin
    found_frame = '0;
    for (int k = 0; k < DEPTH; k++) begin
      found_frame = found_frame | (entry_frame[k] & {FRAME_BITS{match_held[k]}});
    end
  end

  assign found = |match_held;

  // drive the copy write from a register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cpy_wr_valid <= 1'b0;
      cpy_wr_index <= '0;
    end else begin
      cpy_wr_valid <= write_out && entry_valid[head[POINTER_BITS-1:0]];
      if (write_out) begin
        cpy_wr_index <= entry_index[head[POINTER_BITS-1:0]];
      end
    end
  end

  lnk_icg u_write_gate (
    .clk     (clk),
    .enable  (write_out),
    .scan_en (scan_en),
    .gclk    (write_clk)
  );

  always_ff @(posedge write_clk) begin
    cpy_wr_frame <= entry_frame[head[POINTER_BITS-1:0]];
  end

endmodule
