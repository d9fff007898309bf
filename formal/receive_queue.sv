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
`ifdef QUEUE_RULE
  output logic [WORD_BITS-1:0]    slot_word,
`endif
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

`ifdef QUEUE_RULE
  // A full queue holds eight words, so the output register is empty, and its
  // head was taken at least seven cycles before the last word, so its frame is
  // in. The head therefore leaves at the next edge.
  logic queue_full;
  logic head_leaves;

  assign queue_full = u_decomp.slot_valid[u_decomp.write_slot];
  assign head_leaves = (u_decomp.head_slot == u_decomp.write_slot) && u_decomp.slot_ready[u_decomp.head_slot]
                       && !u_decomp.out_valid;

`ifdef RULE_CHECK
  // Count the words between the check and the output, and the slots that
  // hold a word, for the lemmas that make the rule inductive. They are proved
  // as one property, which pdr handles far better than many.
  logic [3:0] held_words;
  logic [3:0] slot_words;
  logic [2:0] write_slot;
  logic [2:0] head_slot;
  logic       lemmas;

  assign write_slot = u_decomp.write_slot;
  assign head_slot = u_decomp.head_slot;

  always_comb begin
    slot_words = '0;
    for (int i = 0; i < 8; i++) begin
      slot_words = slot_words + 4'(u_decomp.slot_valid[i]);
    end
    held_words = slot_words + 4'(u_decomp.out_valid) + 4'(u_unpack.place_valid && u_unpack.place_end)
                 + 4'(word_valid);
  end

  always_comb begin
    lemmas = !queue_full || head_leaves;

    // reservation
    lemmas &= u_unpack.reserved == held_words;
    lemmas &= u_unpack.reserved <= 4'd8;

    // slots in use run from the head to the write slot
    lemmas &= 3'(write_slot - head_slot) == slot_words[2:0];
    for (int i = 0; i < 8; i++) begin
      lemmas &= u_decomp.slot_valid[i] == ((slot_words == 4'd8) || (3'(3'(i) - head_slot) < slot_words[2:0]));
    end

    // a frame in flight belongs to one of the last words taken
    for (int k = 0; k <= 4; k++) begin
      if (u_decomp.fill_valid[k]) begin
        lemmas &= 3'(write_slot - u_decomp.fill_slot[k] - 3'd1) <= 3'(k);
        lemmas &= u_decomp.slot_valid[u_decomp.fill_slot[k]];
      end
    end

    // a word without its frame has one in flight
    for (int i = 0; i < 8; i++) begin
      if (u_decomp.slot_valid[i] && !u_decomp.slot_ready[i]) begin
        lemmas &= (u_decomp.fill_valid[0] && (u_decomp.fill_slot[0] == 3'(i)))
                  || (u_decomp.fill_valid[1] && (u_decomp.fill_slot[1] == 3'(i)))
                  || (u_decomp.fill_valid[2] && (u_decomp.fill_slot[2] == 3'(i)))
                  || (u_decomp.fill_valid[3] && (u_decomp.fill_slot[3] == 3'(i)))
                  || (u_decomp.fill_valid[4] && (u_decomp.fill_slot[4] == 3'(i)));
      end
    end

    assert (lemmas);
  end
`else
  always_comb begin
    assume (!queue_full || head_leaves);
  end
`endif

  // Compare slot 1 while it holds a word, which makes the miter inductive.
  assign slot_word = u_decomp.slot_valid[1]
                     ? {u_decomp.slot_high[1], u_decomp.slot_frame[1], u_decomp.slot_low[1]} : '0;
`endif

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
