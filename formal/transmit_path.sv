// The transmit path in functional mode: lnk_tx with scan_en held low and
// its inputs changing only at the rising edge of clk, as signals synchronous
// to clk_link do in the port. The reset may fall at any time and rises only
// at an edge, as it leaves lnk_reset_sync. Left free, an input may change
// while clk is high, which reaches the clock gates' latches and the SRAM
// pins within the cycle.

module transmit_path
  import lnk_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic         net_tx_valid,
  output logic         net_tx_ready,
  input  logic [191:0] net_tx_data,

  output logic [191:0] phy_tx_data,

  output logic         lkup_req_valid,
  output logic [1:0]   lkup_req_op,
  output logic [5:0]   lkup_req_set,
  output logic [39:0]  lkup_req_frame,
  output logic [1:0]   lkup_req_way,
  output logic         lkup_req_perm,
  input  logic         lkup_rsp_grant,
  input  logic         lkup_rsp_hit,
  input  logic [1:0]   lkup_rsp_way,
  input  logic         lkup_rsp_done,

  input  logic         link_restart,
  input  logic         link_active,
  input  logic [1:0]   init_kind,
  input  logic         conf_req,

  input  logic [7:0]   rx_ack_seq,
  input  logic [3:0]   rx_epoch,
  input  logic         rx_nak_phase,
  input  logic         hdr_valid,
  input  logic [7:0]   hdr_ack,
  input  logic [3:0]   hdr_epoch,
  input  logic         hdr_nak_phase,

  input  logic         compress_enable,
  input  logic         inject_crc_error,
`ifdef PACKER_RULE
  output logic [208:0] packer_second,
`endif
  output logic [15:0]  events
);

  logic         rst_n_q;
  logic         net_tx_valid_q;
  logic [191:0] net_tx_data_q;
  logic         lkup_rsp_grant_q;
  logic         lkup_rsp_hit_q;
  logic [1:0]   lkup_rsp_way_q;
  logic         lkup_rsp_done_q;
  logic         link_restart_q;
  logic         link_active_q;
  logic [1:0]   init_kind_q;
  logic         conf_req_q;
  logic [7:0]   rx_ack_seq_q;
  logic [3:0]   rx_epoch_q;
  logic         rx_nak_phase_q;
  logic         hdr_valid_q;
  logic [7:0]   hdr_ack_q;
  logic [3:0]   hdr_epoch_q;
  logic         hdr_nak_phase_q;
  logic         compress_enable_q;
  logic         inject_crc_error_q;

  // the reset falls at once and rises at an edge, as in lnk_reset_sync
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rst_n_q <= 1'b0;
    end else begin
      rst_n_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    net_tx_valid_q <= net_tx_valid;
    net_tx_data_q <= net_tx_data;
    lkup_rsp_grant_q <= lkup_rsp_grant;
    lkup_rsp_hit_q <= lkup_rsp_hit;
    lkup_rsp_way_q <= lkup_rsp_way;
    lkup_rsp_done_q <= lkup_rsp_done;
    link_restart_q <= link_restart;
`ifdef LINK_RULE
    // Hold lnk_link_ctrl's rule, which sets link_restart on every edge that
    // leaves LINK_ACTIVE: once active, the link falls only with a restart.
    link_active_q <= (link_active_q && !link_restart) ? 1'b1 : link_active;
`else
    link_active_q <= link_active;
`endif
    init_kind_q <= init_kind;
    conf_req_q <= conf_req;
    rx_ack_seq_q <= rx_ack_seq;
    rx_epoch_q <= rx_epoch;
    rx_nak_phase_q <= rx_nak_phase;
    hdr_valid_q <= hdr_valid;
    hdr_ack_q <= hdr_ack;
    hdr_epoch_q <= hdr_epoch;
    hdr_nak_phase_q <= hdr_nak_phase;
    compress_enable_q <= compress_enable;
    inject_crc_error_q <= inject_crc_error;
  end

  lnk_tx u_tx (
    .clk              (clk),
    .rst_n            (rst_n_q),
    .scan_en          (1'b0),
    .net_tx_valid     (net_tx_valid_q),
    .net_tx_ready     (net_tx_ready),
    .net_tx_data      (net_tx_data_q),
    .phy_tx_data      (phy_tx_data),
    .lkup_req_valid   (lkup_req_valid),
    .lkup_req_op      (lkup_req_op),
    .lkup_req_set     (lkup_req_set),
    .lkup_req_frame   (lkup_req_frame),
    .lkup_req_way     (lkup_req_way),
    .lkup_req_perm    (lkup_req_perm),
    .lkup_rsp_grant   (lkup_rsp_grant_q),
    .lkup_rsp_hit     (lkup_rsp_hit_q),
    .lkup_rsp_way     (lkup_rsp_way_q),
    .lkup_rsp_done    (lkup_rsp_done_q),
    .link_restart     (link_restart_q),
    .link_active      (link_active_q),
    .init_kind        (init_kind_q),
    .conf_req         (conf_req_q),
    .rx_ack_seq       (rx_ack_seq_q),
    .rx_epoch         (rx_epoch_q),
    .rx_nak_phase     (rx_nak_phase_q),
    .hdr_valid        (hdr_valid_q),
    .hdr_ack          (hdr_ack_q),
    .hdr_epoch        (hdr_epoch_q),
    .hdr_nak_phase    (hdr_nak_phase_q),
    .compress_enable  (compress_enable_q),
    .inject_crc_error (inject_crc_error_q),
    .events           (events)
  );

`ifdef PACKER_RULE
  // The ready rule keeps at most two words in the packer, and the word behind
  // the head is the last link word until the next one arrives.
  logic         two_words;
  logic         second_is_link;

  assign two_words = u_tx.u_packer.count == 2'd2;
  assign second_is_link = (u_tx.u_packer.next_word == u_tx.link_word) && (u_tx.u_packer.next_short == u_tx.link_short);

`ifdef RULE_CHECK
  // The lemmas follow each word from its ready check to the packer. A word
  // reaches the packer in slot t+d, and the queue ahead of it stays within the
  // limit of its check, 25 bytes when a skip falls in its first four slots and
  // 42 otherwise. Every word that arrived after the check counts 26 bytes
  // there, so a short word behind the head keeps 4 bytes of slack until it
  // leaves. For d = 6 the slack counts only if that word arrived at the last
  // edge, which the ghost bit next_fresh records.
  localparam logic [11:0] LAST_SLOT = 12'(SKIP_INTERVAL - 1);

  logic               arriving [0:7];
  logic               skip [0:11];
  logic signed [11:0] queue_plain [0:7];
  logic signed [11:0] queue_slack [0:7];
  logic signed [11:0] limit [0:7];
  logic signed [11:0] window_true [1:5];
  logic signed [11:0] stored;
  logic signed [11:0] slack;
  logic signed [11:0] avail;
  logic signed [11:0] held;
  logic               next_arrives;
  logic               next_fresh;
  logic               busy_words;
  logic [1:0]         count;
  logic [4:0]         remaining;

  assign count = u_tx.u_packer.count;
  assign remaining = u_tx.u_packer.remaining;
  assign stored = 12'(u_tx.u_packer.stored);
  assign slack = (two_words && u_tx.u_packer.next_short) ? 12'sd4 : 12'sd0;
  assign avail = 12'(u_tx.u_packer.avail);
  assign held = 12'(8'(u_tx.u_replay.next_seq - u_tx.u_replay.base));

  // words reaching the packer in slots t to t+7
  assign arriving[0] = u_tx.link_valid;
  assign arriving[1] = u_tx.u_ingress.delay_valid[5];
  assign arriving[2] = u_tx.u_ingress.delay_valid[4];
  assign arriving[3] = u_tx.u_ingress.delay_valid[3];
  assign arriving[4] = u_tx.u_ingress.delay_valid[2];
  assign arriving[5] = u_tx.u_ingress.delay_valid[1];
  assign arriving[6] = u_tx.u_ingress.ingress_valid;
  assign arriving[7] = u_tx.net_tx_ready;

  assign busy_words = (count != 2'd0) || arriving[0] || arriving[1] || arriving[2] || arriving[3]
                      || arriving[4] || arriving[5] || arriving[6] || arriving[7];

  // find the skip slots and limits ahead
  always_comb begin
    for (int x = 0; x < 12; x++) begin
      skip[x] = 12'(u_tx.u_builder.slot_count + 12'(x)) == LAST_SLOT;
    end
    for (int d = 0; d < 8; d++) begin
      limit[d] = (skip[d] || skip[d+1] || skip[d+2] || skip[d+3]) ? 12'sd25 : 12'sd42;
    end
  end

  // predict the queue ahead of slot t+d
  always_comb begin
    queue_plain[0] = stored;
    queue_slack[0] = stored + slack;
    for (int j = 0; j < 7; j++) begin
      queue_plain[j+1] = queue_plain[j] + (arriving[j] ? 12'sd26 : 12'sd0) - (skip[j] ? 12'sd0 : 12'sd17);
      queue_slack[j+1] = queue_slack[j] + (arriving[j] ? 12'sd26 : 12'sd0) - (skip[j] ? 12'sd0 : 12'sd17);
      if (queue_plain[j+1] < 0) begin
        queue_plain[j+1] = '0;
      end
      if (queue_slack[j+1] < 0) begin
        queue_slack[j+1] = '0;
      end
    end
  end

  // sum the delay line as the ingress does
  always_comb begin
    window_true[1] = (arriving[5] ? 12'sd26 : 12'sd0) - (skip[5] ? 12'sd0 : 12'sd17);
    for (int k = 2; k <= 5; k++) begin
      window_true[k] = window_true[k-1] + (arriving[6-k] ? 12'sd26 : 12'sd0) - (skip[6-k] ? 12'sd0 : 12'sd17);
    end
  end

  // mark the edge at which a word takes the place behind the head
  assign next_arrives = u_tx.link_valid
                        && (((count == 2'd1) && !u_tx.u_packer.pop) || ((count == 2'd2) && u_tx.u_packer.pop));

  always_ff @(posedge clk) begin
    if (!rst_n_q || link_restart_q) begin
      next_fresh <= 1'b0;
    end else begin
      next_fresh <= next_arrives;
    end
  end

  always_comb begin
    assert (u_tx.u_packer.count != 2'd3);
    assert (!two_words || u_tx.link_valid || second_is_link);

    // skip flags of the ingress
    assert (u_tx.u_ingress.skip_now == skip[0]);
    assert (u_tx.u_ingress.skip_ingress == skip[6]);
    assert (u_tx.u_ingress.skip_newest == skip[7]);
    assert (u_tx.u_ingress.skip_ahead == (skip[8] || skip[9] || skip[10] || skip[11]));

    // suffix sums no smaller than the true ones
    for (int k = 1; k <= 5; k++) begin
      assert (12'(u_tx.u_ingress.window_sum[k]) >= window_true[k]);
      assert (12'(u_tx.u_ingress.window_sum[k]) <= 12'sd26 * 12'(k));
    end

    // packer bytes
    assert ((count != 2'd0) || (stored == 0));
    assert ((count == 2'd0) || ((remaining >= 5'd1) && (remaining <= 5'd26)));
    assert ((count != 2'd1) || (stored == 12'(remaining)));
    assert (!two_words || (stored == 12'(remaining) + (u_tx.u_packer.next_short ? 12'sd22 : 12'sd26)));

    // link up and no replay while words are on their way
    assert (!busy_words || u_tx.link_active || u_tx.link_restart);
    assert (!busy_words || (u_tx.u_replay.state != 2'd2));
    assert (!u_tx.replay_busy || !u_tx.net_tx_ready);

    // room in the replay store
    for (int d = 1; d < 8; d++) begin
      assert (!arriving[d] || (held + 12'(d) <= 12'sd124));
    end
    assert (!arriving[0] || (held <= 12'sd124));
    assert ((avail == 0) || (16'(avail) <= 16'sd17 * (16'sd128 - 16'(held))));

    // bytes ahead of each word
    assert (!arriving[0] || (stored + slack <= limit[0]));
    for (int d = 1; d <= 5; d++) begin
      assert (!arriving[d] || (queue_slack[d] <= limit[d]));
    end
    assert (!arriving[6] || ((next_fresh ? queue_slack[6] : queue_plain[6]) <= limit[6]));
    assert (!arriving[7] || (queue_plain[7] <= limit[7]));

    // the word behind the head leaves within two slots
    assert (!two_words || next_fresh || ((remaining <= 5'd17) && !skip[0]));
    assert (!two_words || !next_fresh || !(skip[0] || skip[1]) || (remaining <= 5'd17));
  end
`else
  always_comb begin
    assume (u_tx.u_packer.count != 2'd3);
    assume (!two_words || u_tx.link_valid || second_is_link);
  end
`endif

  // Compare the second word wherever the packer reads it, which makes the
  // miter inductive.
  assign packer_second = two_words ? {u_tx.u_packer.next_short, u_tx.u_packer.next_word} : '0;
`endif

endmodule
