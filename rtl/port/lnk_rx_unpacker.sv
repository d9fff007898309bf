// Receive unpacker

module lnk_rx_unpacker
  import lnk_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    link_restart,

  // check
  input  logic                    data_flit,
  input  logic                    accept,
  input  logic                    rewind,
  input  logic [PAYLOAD_BITS-1:0] payload,
  input  logic [EPOCH_BITS-1:0]   committed_epoch,
  output logic                    word_ends,
  output logic                    queue_room,
  output logic                    end_commit,

  // decompression
  input  logic                    queue_pop,
  output logic                    word_valid,
  output logic [8*WORD_FULL_BYTES-1:0] word_data,
  output logic                    word_commit
);

  localparam int WORD_BITS_FULL = 8 * WORD_FULL_BYTES;
  localparam int PAD_BITS = WORD_BITS_FULL - PAYLOAD_BITS;
  localparam int QUEUE_DEPTH = 8;

  // word in progress
  logic                  busy;
  logic [4:0]            remaining;
  logic [4:0]            position;
  logic                  install;
  logic [EPOCH_BITS-1:0] epoch;

  logic                  continuing;
  logic [4:0]            start;
  logic [7:0]            lead_byte;
  logic [1:0]            lead_kind;
  logic                  new_word;
  logic [4:0]            new_length;

  // placement stage
  logic                    place_valid;
  logic                    place_continue;
  logic                    place_end;
  logic                    place_new;
  logic                    place_commit;
  logic [4:0]              place_position;
  logic [4:0]              place_start;
  logic [PAYLOAD_BITS-1:0] place_payload;
  logic                    place_clk;

  logic [WORD_BITS_FULL-1:0] assembly;
  logic [WORD_BITS_FULL-1:0] spread;
  logic [WORD_BITS_FULL-1:0] fresh;
  logic [WORD_BITS_FULL-1:0] merged;
  logic                      assembly_load;
  logic                      assembly_clk;
  logic                      word_clk;

  logic [3:0]            reserved;
  logic [1:0]            dropped;

  // find where the next word starts in the flit
  assign word_ends = busy && (remaining <= 5'(PAYLOAD_BYTES));
  assign continuing = busy && (remaining > 5'(PAYLOAD_BYTES));
  assign start = busy ? remaining : 5'd0;

  always_comb begin
    lead_byte = '0;
    for (int j = 0; j < PAYLOAD_BYTES; j++) begin
      if (start == 5'(j)) begin
        lead_byte = payload[PAYLOAD_BITS-1-8*j -: 8];
      end
    end
  end

  assign lead_kind = lead_byte[7:6];
  assign new_word = !continuing && (start < 5'(PAYLOAD_BYTES)) && (lead_kind != WORD_PAD);
  assign new_length = (lead_kind == WORD_COMPRESSED) ? 5'(WORD_SHORT_BYTES) : 5'(WORD_FULL_BYTES);

  // commit the ending word's install only at the next epoch
  assign end_commit = word_ends && install && (epoch == committed_epoch + 1'b1);

  // track the word in progress
  always_ff @(posedge clk) begin
    if (!rst_n || link_restart) begin
      busy <= 1'b0;
      remaining <= '0;
      position <= '0;
      install <= 1'b0;
      epoch <= '0;
    end else if (accept) begin
      if (continuing) begin
        remaining <= remaining - 5'(PAYLOAD_BYTES);
        position <= position + 5'(PAYLOAD_BYTES);
      end else if (new_word) begin
        busy <= 1'b1;
        remaining <= new_length + start - 5'(PAYLOAD_BYTES);
        position <= 5'(PAYLOAD_BYTES) - start;
        install <= lead_byte[5] && (lead_kind == WORD_REQUEST);
        epoch <= lead_byte[3:0];
      end else begin
        busy <= 1'b0;
      end
    end else if (rewind) begin
      install <= 1'b0;
    end
  end

  // hold the accepted flit for placement
  always_ff @(posedge clk) begin
    if (!rst_n || link_restart) begin
      place_valid <= 1'b0;
      place_continue <= 1'b0;
      place_end <= 1'b0;
      place_new <= 1'b0;
      place_commit <= 1'b0;
      place_position <= '0;
      place_start <= '0;
    end else begin
      place_valid <= accept;
      place_continue <= busy;
      place_end <= word_ends;
      place_new <= new_word;
      place_commit <= end_commit;
      place_position <= position;
      place_start <= start;
    end
  end

  lnk_icg u_place_gate (
    .clk     (clk),
    .enable  (data_flit),
    .scan_en (scan_en),
    .gclk    (place_clk)
  );

  always_ff @(posedge place_clk) begin
    place_payload <= payload;
  end

  // place the bytes of the continuing word and of the next one
  assign spread = {place_payload, {PAD_BITS{1'b0}}} >> {place_position, 3'b000};
  assign fresh = {place_payload, {PAD_BITS{1'b0}}} << {place_start, 3'b000};

  always_comb begin
    for (int k = 0; k < WORD_FULL_BYTES; k++) begin
      if (5'(k) >= place_position) begin
        merged[WORD_BITS_FULL-1-8*k -: 8] = spread[WORD_BITS_FULL-1-8*k -: 8];
      end else begin
        merged[WORD_BITS_FULL-1-8*k -: 8] = assembly[WORD_BITS_FULL-1-8*k -: 8];
      end
    end
  end

  assign assembly_load = place_valid && ((place_continue && !place_end) || place_new);

  lnk_icg u_assembly_gate (
    .clk     (clk),
    .enable  (assembly_load),
    .scan_en (scan_en),
    .gclk    (assembly_clk)
  );

  always_ff @(posedge assembly_clk) begin
    if (place_continue && !place_end) begin
      assembly <= merged;
    end else begin
      assembly <= fresh;
    end
  end

  // hand the finished word on
  always_ff @(posedge clk) begin
    if (!rst_n || link_restart) begin
      word_valid <= 1'b0;
      word_commit <= 1'b0;
    end else begin
      word_valid <= place_valid && place_end;
      word_commit <= place_valid && place_commit;
    end
  end

  lnk_icg u_word_gate (
    .clk     (clk),
    .enable  (place_valid && place_end),
    .scan_en (scan_en),
    .gclk    (word_clk)
  );

  always_ff @(posedge word_clk) begin
    word_data <= merged;
  end

  // reserve a queue entry for every word that ends in an accepted flit
  assign queue_room = (reserved < 4'(QUEUE_DEPTH));
  assign dropped = 2'(place_valid && place_end) + 2'(word_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserved <= '0;
    end else if (link_restart) begin
      reserved <= reserved - 4'(dropped) - 4'(queue_pop);
    end else begin
      reserved <= reserved + 4'(accept && word_ends) - 4'(queue_pop);
    end
  end

endmodule
