// Transmit packer

module lnk_tx_packer
  import lnk_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         restart,

  // link word from the compress stage
  input  logic         link_valid,
  input  logic [207:0] link_word,
  input  logic         link_short,

  // flit slot
  input  logic         emit,
  output logic         has_data,
  output logic         empty,
  output logic [6:0]   avail,
  output logic [135:0] payload,
  output logic [16:0]  mask
);

  localparam int WORD_BITS_LINK = 8 * WORD_FULL_BYTES;

  // Two stored words are enough. The ready rule keeps at most 51 bytes
  // behind each slot, and a third word would need 1 + 22 + 22 + 22.
  logic [1:0]   count;
  logic [207:0] head_word;
  logic [207:0] next_word;
  logic         next_short;
  logic [4:0]   offset;
  logic [4:0]   remaining;
  logic [6:0]   stored;

  logic [4:0]   link_length;
  logic [4:0]   next_length;
  logic [207:0] head_source;
  logic [4:0]   head_offset;
  logic [4:0]   head_left;
  logic [207:0] second_source;
  logic         second_valid;
  logic [4:0]   second_length;
  logic [207:0] head_shifted;
  logic [207:0] second_shifted;

  logic         pop;
  logic         advance;
  logic         head_load;
  logic         next_load;
  logic [4:0]   taken;
  logic         head_clk;
  logic         next_clk;

  assign link_length = link_short ? 5'(WORD_SHORT_BYTES) : 5'(WORD_FULL_BYTES);
  assign next_length = next_short ? 5'(WORD_SHORT_BYTES) : 5'(WORD_FULL_BYTES);

  // name the head word and the word behind it
  assign head_source = (count == 2'd0) ? link_word : head_word;
  assign head_offset = (count == 2'd0) ? 5'd0 : offset;
  assign head_left = (count == 2'd0) ? link_length : remaining;
  assign second_source = (count == 2'd2) ? next_word : link_word;
  assign second_length = (count == 2'd2) ? next_length : link_length;
  assign second_valid = (count == 2'd2) | ((count == 2'd1) & link_valid);

  assign has_data = (count != 2'd0) | link_valid;
  assign empty = count == 2'd0;
  assign avail = stored + (link_valid ? 7'(link_length) : 7'd0);

  // cut 17 bytes from the head and the start of the next word
  assign head_shifted = head_source << {head_offset, 3'b000};
  assign second_shifted = second_source >> {head_left, 3'b000};

  always_comb begin
    for (int j = 0; j < PAYLOAD_BYTES; j++) begin
      if (!has_data) begin
        payload[135 - 8*j -: 8] = 8'h00;
      end else if (5'(j) < head_left) begin
        payload[135 - 8*j -: 8] = head_shifted[WORD_BITS_LINK - 1 - 8*j -: 8];
      end else if (second_valid) begin
        payload[135 - 8*j -: 8] = second_shifted[WORD_BITS_LINK - 1 - 8*j -: 8];
      end else begin
        payload[135 - 8*j -: 8] = 8'h00;
      end
    end
  end

  // mark the bytes where a word header starts
  always_comb begin
    mask = '0;
    mask[0] = has_data & (head_offset == 5'd0);
    for (int j = 1; j < PAYLOAD_BYTES; j++) begin
      mask[j] = second_valid & (head_left == 5'(j));
    end
  end

  // advance the queue after a data slot
  assign pop = emit & has_data & (head_left <= 5'(PAYLOAD_BYTES));
  assign advance = emit & has_data & (head_left > 5'(PAYLOAD_BYTES));
  assign taken = 5'(PAYLOAD_BYTES) - head_left;

  assign head_load = ((count == 2'd0) & link_valid)
                     | ((count == 2'd1) & pop & link_valid)
                     | ((count == 2'd2) & pop);
  assign next_load = link_valid & (((count == 2'd1) & ~pop) | ((count == 2'd2) & pop));

  lnk_icg u_head_gate (
    .clk     (clk),
    .enable  (head_load),
    .scan_en (scan_en),
    .gclk    (head_clk)
  );

  lnk_icg u_next_gate (
    .clk     (clk),
    .enable  (next_load),
    .scan_en (scan_en),
    .gclk    (next_clk)
  );

  always_ff @(posedge head_clk) begin
    head_word <= second_source;
  end

  always_ff @(posedge next_clk) begin
    next_word <= link_word;
    next_short <= link_short;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      count <= 2'd0;
      offset <= '0;
      remaining <= '0;
      stored <= '0;
    end else begin
      count <= count + 2'(link_valid) - 2'(pop);
      if (pop && second_valid) begin
        offset <= taken;
        remaining <= second_length - taken;
      end else if (advance) begin
        offset <= head_offset + 5'(PAYLOAD_BYTES);
        remaining <= head_left - 5'(PAYLOAD_BYTES);
      end else if (count == 2'd0) begin
        offset <= '0;
        remaining <= link_length;
      end
      if (emit && avail > 7'(PAYLOAD_BYTES)) begin
        stored <= avail - 7'(PAYLOAD_BYTES);
      end else if (emit) begin
        stored <= '0;
      end else begin
        stored <= avail;
      end
    end
  end

endmodule
