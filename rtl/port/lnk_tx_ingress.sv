// Transmit ingress

module lnk_tx_ingress
  import lnk_pkg::*;
#(
  parameter int ENTRY_BITS = 4
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  restart,

  // network
  input  logic                  net_tx_valid,
  output logic                  net_tx_ready,
  input  logic [191:0]          net_tx_data,

  // ready conditions
  input  logic                  link_active,
  input  logic                  replay_busy,
  input  logic                  nak_start,
  input  logic                  store_room,
  input  logic                  confirm_wait,
  input  logic [11:0]           slot_count,
  input  logic [6:0]            packer_avail,

  // lookup requests
  input  logic                  compress_enable,
  input  logic                  perm_ok,
  output logic                  perm_grant,
  input  logic                  inv_valid,
  input  logic [5:0]            inv_set,
  input  logic [1:0]            inv_way,
  input  logic [ENTRY_BITS-1:0] inv_entry,
  output logic                  inv_issue,
  input  logic                  clear_done,
  input  logic [5:0]            clear_row,
  output logic                  rows_clear,
  output logic                  lkup_req_valid,
  output logic [1:0]            lkup_req_op,
  output logic [5:0]            lkup_req_set,
  output logic [39:0]           lkup_req_frame,
  output logic [1:0]            lkup_req_way,
  output logic                  lkup_req_perm,

  // delay line tail, aligned with the lookup response
  output logic                  word_valid,
  output logic [191:0]          word_data,
  output logic                  word_lookup,
  output logic                  word_perm,
  output logic                  op_valid,
  output logic                  op_clear,
  output logic [5:0]            op_id,
  output logic                  empty,
  output logic                  accepted
);

  localparam int DEPTH = 5;
  localparam logic [11:0] LAST_SLOT = 12'(SKIP_INTERVAL - 1);

  // A word accepted in cycle a is at the packer in slot a+7, and packer slot p
  // is on phy_tx_data in cycle p+3. Its tail must leave the packer by slot
  // a+LATENCY_BOUND-3, which gives four slots of 17 bytes, one fewer when a
  // skip falls among them. With 26 bytes of its own, the bytes ahead of it at
  // slot a+7 may be at most 42, or 25 next to a skip.
  localparam int FIRST_SLOT = 7;
  localparam int BUDGET_SLOTS = LATENCY_BOUND - 3 - FIRST_SLOT + 1;
  localparam int LIMIT = BUDGET_SLOTS * PAYLOAD_BYTES - WORD_FULL_BYTES;
  localparam int LIMIT_SKIP = LIMIT - PAYLOAD_BYTES;

  logic         accept;
  logic         ingress_valid;
  logic [191:0] ingress_data;
  logic         ingress_clk;

  logic         delay_valid  [1:DEPTH];
  logic         delay_lookup [1:DEPTH];
  logic         delay_perm   [1:DEPTH];
  logic         delay_op     [1:DEPTH];
  logic         delay_clear  [1:DEPTH];
  logic [5:0]   delay_id     [1:DEPTH];

  logic [63:0]  row_done;
  logic [5:0]   clear_pointer;
  logic         clearing;
  logic         issue_clear;
  logic         issue_invalidate;
  logic         issue_lookup;

  logic              skip_now;
  logic              skip_ingress;
  logic              skip_newest;
  logic              skip_ahead;
  logic signed [9:0] newest_step;
  logic signed [9:0] ingress_step;
  logic signed [9:0] limit;
  logic signed [9:0] margin;
  logic signed [9:0] head_term;
  logic signed [9:0] window_sum [1:DEPTH];
  logic              window_fits;
  logic              fits;
  logic              ready_next;

  // capture accepted words
  assign accept = net_tx_ready & net_tx_valid;

  lnk_icg u_ingress_gate (
    .clk     (clk),
    .enable  (accept),
    .scan_en (scan_en),
    .gclk    (ingress_clk)
  );

  always_ff @(posedge ingress_clk) begin
    ingress_data <= net_tx_data;
  end

  // count every handshake, including one that a restart drops
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accepted <= 1'b0;
    end else begin
      accepted <= accept;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      ingress_valid <= 1'b0;
    end else begin
      ingress_valid <= accept;
    end
  end

  // sweep the rows after a restart until every clear is done
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_done <= '0;
      clear_pointer <= '0;
      clearing <= 1'b0;
      rows_clear <= 1'b0;
    end else if (restart) begin
      row_done <= '0;
      clear_pointer <= '0;
      clearing <= 1'b1;
      rows_clear <= 1'b0;
    end else begin
      if (clear_done) begin
        row_done[clear_row] <= 1'b1;
      end
      if (clearing) begin
        clear_pointer <= clear_pointer + 6'd1;
      end
      clearing <= clearing & ~rows_clear;
      rows_clear <= &row_done;
    end
  end

  // pick one request: row clears, then invalidates, then the word's lookup
  assign issue_clear = clearing & ~row_done[clear_pointer] & ~restart;
  assign issue_invalidate = ~issue_clear & inv_valid & ~restart;
  assign issue_lookup = ~issue_clear & ~issue_invalidate & ~restart & ingress_valid
                        & ingress_data[NET_REQUEST_BIT] & rows_clear & compress_enable;
  assign perm_grant = issue_lookup & perm_ok;
  assign inv_issue = issue_invalidate;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lkup_req_valid <= 1'b0;
      lkup_req_op <= LKUP_LOOKUP;
      lkup_req_set <= '0;
      lkup_req_frame <= '0;
      lkup_req_way <= '0;
      lkup_req_perm <= 1'b0;
    end else begin
      lkup_req_valid <= issue_clear | issue_invalidate | issue_lookup;
      if (issue_clear) begin
        lkup_req_op <= LKUP_CLEAR;
        lkup_req_set <= clear_pointer;
      end else if (issue_invalidate) begin
        lkup_req_op <= LKUP_INVALIDATE;
        lkup_req_set <= inv_set;
      end else begin
        lkup_req_op <= LKUP_LOOKUP;
        lkup_req_set <= ingress_data[FRAME_LSB +: SET_BITS];
      end
      lkup_req_frame <= issue_lookup ? ingress_data[FRAME_LSB +: FRAME_BITS] : '0;
      lkup_req_way <= issue_invalidate ? inv_way : '0;
      lkup_req_perm <= perm_grant;
    end
  end

  // delay line control, first stage beside the request register
  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      for (int k = 1; k <= DEPTH; k++) begin
        delay_valid[k] <= 1'b0;
        delay_lookup[k] <= 1'b0;
        delay_perm[k] <= 1'b0;
        delay_op[k] <= 1'b0;
        delay_clear[k] <= 1'b0;
        delay_id[k] <= '0;
      end
    end else begin
      delay_valid[1] <= ingress_valid;
      delay_lookup[1] <= issue_lookup;
      delay_perm[1] <= perm_grant;
      delay_op[1] <= issue_clear | issue_invalidate;
      delay_clear[1] <= issue_clear;
      delay_id[1] <= issue_clear ? clear_pointer : 6'(inv_entry);
      for (int k = 2; k <= DEPTH; k++) begin
        delay_valid[k] <= delay_valid[k-1];
        delay_lookup[k] <= delay_lookup[k-1];
        delay_perm[k] <= delay_perm[k-1];
        delay_op[k] <= delay_op[k-1];
        delay_clear[k] <= delay_clear[k-1];
        delay_id[k] <= delay_id[k-1];
      end
    end
  end

  // delay line words, each stage clocked only behind a valid word
  for (genvar k = 1; k <= DEPTH; k++) begin : g_delay
    logic         load;
    logic [191:0] source;
    logic [191:0] data;
    logic         stage_clk;

    if (k == 1) begin : g_first
      assign load = ingress_valid;
      assign source = ingress_data;
    end else begin : g_next
      assign load = delay_valid[k-1];
      assign source = g_delay[k-1].data;
    end

    lnk_icg u_gate (
      .clk     (clk),
      .enable  (load),
      .scan_en (scan_en),
      .gclk    (stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      data <= source;
    end
  end

  assign word_valid = delay_valid[DEPTH];
  assign word_data = g_delay[DEPTH].data;
  assign word_lookup = delay_lookup[DEPTH];
  assign word_perm = delay_perm[DEPTH];
  assign op_valid = delay_op[DEPTH];
  assign op_clear = delay_clear[DEPTH];
  assign op_id = delay_id[DEPTH];

  always_comb begin
    empty = ~ingress_valid;
    for (int k = 1; k <= DEPTH; k++) begin
      empty = empty & ~delay_valid[k];
    end
  end

  // locate skip slots relative to this cycle's packer slot, one cycle early
  // because the slot counter only ever counts up
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skip_now <= 1'b0;
      skip_ingress <= 1'b0;
      skip_newest <= 1'b0;
      skip_ahead <= 1'b0;
    end else begin
      skip_now <= slot_count == LAST_SLOT - 12'd1;
      skip_ingress <= slot_count == LAST_SLOT - 12'd7;
      skip_newest <= slot_count == LAST_SLOT - 12'd8;
      skip_ahead <= (slot_count >= LAST_SLOT - 12'd12) & (slot_count <= LAST_SLOT - 12'd9);
    end
  end

  // The queue ahead of a word accepted next cycle follows
  // q' = max(0, q + arrival - 17) through slots t to t+7, from the packer's
  // own bytes. Checking every suffix sum against the limit bounds that
  // maximum without a chain of comparators. Words in the delay line count
  // 26 bytes, and this cycle's word counts whenever ready is high.
  assign newest_step = (net_tx_ready ? 10'sd26 : 10'sd0) - (skip_newest ? 10'sd0 : 10'sd17);
  assign ingress_step = (ingress_valid ? 10'sd26 : 10'sd0) - (skip_ingress ? 10'sd0 : 10'sd17);
  assign limit = skip_ahead ? 10'(LIMIT_SKIP) : 10'(LIMIT);
  assign margin = limit - newest_step - ingress_step;
  assign head_term = signed'({3'b000, packer_avail}) - (skip_now ? 10'sd0 : 10'sd17) + window_sum[DEPTH];

  always_comb begin
    window_fits = 1'b1;
    for (int k = 1; k <= DEPTH; k++) begin
      window_fits = window_fits & (window_sum[k] <= margin);
    end
  end

  assign fits = (newest_step <= limit) & (margin >= 10'sd0) & window_fits & (head_term <= margin);

  // shift the suffix sums with the delay line
  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      for (int k = 1; k <= DEPTH; k++) begin
        window_sum[k] <= '0;
      end
    end else begin
      window_sum[1] <= ingress_step;
      for (int k = 2; k <= DEPTH; k++) begin
        window_sum[k] <= ingress_step + window_sum[k-1];
      end
    end
  end

  assign ready_next = link_active & ~restart & ~replay_busy & ~nak_start & store_room
                      & ~confirm_wait & fits;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      net_tx_ready <= 1'b0;
    end else begin
      net_tx_ready <= ready_next;
    end
  end

endmodule
