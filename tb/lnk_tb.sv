// Link layer top-level testbench

module lnk_tb;

  import lnk_tb_pkg::*;

  localparam int ERROR_LIMIT = 5;
  localparam int HANG_CYCLES = 4000;
  localparam int COMMIT_CYCLES = 300;
  localparam int SHADOW_GROUPS = 8;
  localparam int SHADOW_ROUNDS = 64;
  localparam int COUNTER_WINDOW = 77000;
  localparam int RESET_SETTLE = 9;
  localparam int QUEUE_WORDS = 8;
  localparam int REPLAY_FLITS = 128;
  localparam int POOL_CHOICES = 6;
  localparam int ACTIVE_LEAD = 4;
  localparam int HOLDOFF_CYCLES = 256;
  localparam int RELEASE_EDGES = 5;
  localparam int REPEAT_CYCLES = 720;

  // commit to lookup: a word's pending-table check is in cycle a+6 of the
  // transmit pipeline, and edges are kept long enough to place any arrival
  localparam int CHECK_STAGE = 6;
  localparam int EDGE_RING = 1024;
  localparam int CHAIN_FLITS = 8;
  localparam int COMMIT_BOUND = 6;
  localparam int COMMIT_REPEATS = 48;
  localparam int COMMIT_CASES = 4;
  localparam int COMMIT_ROUNDS = 16;

  // ready bound: a word taken in cycle a fills the flits seen in cycles a+10 to a+13
  localparam int BOUND_HISTORY = 64;
  localparam int BOUND_FIRST_VISIBLE = 10;
  localparam int BOUND_SLOTS = 4;
  localparam int BOUND_AHEAD = 42;
  localparam int BOUND_AHEAD_SKIP = 25;
  localparam int BOUND_GUESS_CYCLES = 9;
  localparam int BOUND_HELD_FLITS = 90;

  // flit source modes
  localparam int POOL_UNIFORM = 0;
  localparam int POOL_HOT = 1;
  localparam int POOL_FRESH = 2;
  localparam int POOL_RECORDED = 3;

  // injector actions and matches
  localparam int ACT_CORRUPT = 1;
  localparam int ACT_DROP = 2;
  localparam int ACT_REPLACE = 3;
  localparam int MATCH_ANY = 0;
  localparam int MATCH_DATA = 1;
  localparam int MATCH_NEW_DATA = 2;
  localparam int MATCH_IDLE = 3;
  localparam int MATCH_NAK = 4;
  localparam int MATCH_CONTINUATION = 5;
  localparam int MATCH_REPLAY_START = 6;
  localparam int MATCH_INSTALL_END = 7;

  // transmit monitor states
  localparam int STATE_RESET = 0;
  localparam int STATE_INIT = 1;
  localparam int STATE_ACTIVE = 2;

  // register word indices
  localparam int REG_CTRL = 0;
  localparam int REG_STATUS = 1;
  localparam int REG_TX_WORDS = 2;
  localparam int REG_TX_COMPRESSED = 3;
  localparam int REG_TX_INSTALLS = 4;
  localparam int REG_TX_LOOKUPS = 5;
  localparam int REG_TX_LOOKUP_WINS = 6;
  localparam int REG_TX_DATA_FLITS = 7;
  localparam int REG_TX_REPLAYED_FLITS = 8;
  localparam int REG_TX_NAKS = 9;
  localparam int REG_TX_SKIPS = 10;
  localparam int REG_RX_WORDS = 11;
  localparam int REG_RX_ACCEPTED_FLITS = 12;
  localparam int REG_RX_CRC_ERRORS = 13;
  localparam int REG_RX_NAKS = 14;
  localparam int REG_RX_SKIPS_DELETED = 15;
  localparam int REG_RX_QUEUE_REFUSALS = 16;
  localparam int REGISTERS = 17;
  localparam logic [31:0] TOP_ID = 32'h4C4E_4B01;

  // counters that a run can predict exactly
  localparam int EXACT_INSTALLS = 1;
  localparam int EXACT_ACCEPTED = 2;
  localparam int EXACT_ERRORS = 4;
  localparam int EXACT_ALL = 7;

  // run settings
  string  test_name = "workload";
  int     seed = 1;
  real    period_ns = 0.903;
  longint cycle_limit = 200000;

  // bench random numbers, independent of the simulator's
  longint unsigned random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic int unsigned random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[47:16];
  endfunction

  function automatic int random_below(int limit);
    return (limit <= 1) ? 0 : int'(random32() % limit);
  endfunction

  function automatic logic [191:0] random192();
    return {random32(), random32(), random32(), random32(), random32(), random32()};
  endfunction

  // clocks and resets
  logic         clk_link = 1'b0;
  logic         pclk = 1'b0;
  logic         clk_rx [8];
  logic         rst_link_n = 1'b0;
  logic         presetn = 1'b0;
  logic         rst_rx_n [8];
  real          rx_ppm [8];
  bit           clocks_go = 0;
  longint       cycle = 0;

  // port signals
  logic         net_tx_valid [8];
  logic         net_tx_ready [8];
  logic [191:0] net_tx_data [8];
  logic         net_rx_valid [8];
  logic         net_rx_ready [8];
  logic [191:0] net_rx_data [8];
  logic [191:0] phy_tx_data [8];
  logic         phy_rx_valid [8];
  logic [191:0] phy_rx_data [8];

  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic [33:0]  scan_out;

  initial begin
    for (int port = 0; port < 8; port++) begin
      clk_rx[port] = 1'b0;
      rst_rx_n[port] = 1'b0;
      rx_ppm[port] = 0.0;
      net_tx_valid[port] = 1'b0;
      net_tx_data[port] = '0;
      net_rx_ready[port] = 1'b1;
    end
  end

  lnk_top dut (
    .clk_link      (clk_link),
    .rst_link_n    (rst_link_n),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (34'd0),
    .scan_out      (scan_out),
    .pclk          (pclk),
    .presetn       (presetn),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .net0_tx_valid (net_tx_valid[0]),
    .net0_tx_ready (net_tx_ready[0]),
    .net0_tx_data  (net_tx_data[0]),
    .net0_rx_valid (net_rx_valid[0]),
    .net0_rx_ready (net_rx_ready[0]),
    .net0_rx_data  (net_rx_data[0]),
    .phy0_tx_data  (phy_tx_data[0]),
    .clk_rx0       (clk_rx[0]),
    .rst_rx0_n     (rst_rx_n[0]),
    .phy0_rx_valid (phy_rx_valid[0]),
    .phy0_rx_data  (phy_rx_data[0]),
    .net1_tx_valid (net_tx_valid[1]),
    .net1_tx_ready (net_tx_ready[1]),
    .net1_tx_data  (net_tx_data[1]),
    .net1_rx_valid (net_rx_valid[1]),
    .net1_rx_ready (net_rx_ready[1]),
    .net1_rx_data  (net_rx_data[1]),
    .phy1_tx_data  (phy_tx_data[1]),
    .clk_rx1       (clk_rx[1]),
    .rst_rx1_n     (rst_rx_n[1]),
    .phy1_rx_valid (phy_rx_valid[1]),
    .phy1_rx_data  (phy_rx_data[1]),
    .net2_tx_valid (net_tx_valid[2]),
    .net2_tx_ready (net_tx_ready[2]),
    .net2_tx_data  (net_tx_data[2]),
    .net2_rx_valid (net_rx_valid[2]),
    .net2_rx_ready (net_rx_ready[2]),
    .net2_rx_data  (net_rx_data[2]),
    .phy2_tx_data  (phy_tx_data[2]),
    .clk_rx2       (clk_rx[2]),
    .rst_rx2_n     (rst_rx_n[2]),
    .phy2_rx_valid (phy_rx_valid[2]),
    .phy2_rx_data  (phy_rx_data[2]),
    .net3_tx_valid (net_tx_valid[3]),
    .net3_tx_ready (net_tx_ready[3]),
    .net3_tx_data  (net_tx_data[3]),
    .net3_rx_valid (net_rx_valid[3]),
    .net3_rx_ready (net_rx_ready[3]),
    .net3_rx_data  (net_rx_data[3]),
    .phy3_tx_data  (phy_tx_data[3]),
    .clk_rx3       (clk_rx[3]),
    .rst_rx3_n     (rst_rx_n[3]),
    .phy3_rx_valid (phy_rx_valid[3]),
    .phy3_rx_data  (phy_rx_data[3]),
    .net4_tx_valid (net_tx_valid[4]),
    .net4_tx_ready (net_tx_ready[4]),
    .net4_tx_data  (net_tx_data[4]),
    .net4_rx_valid (net_rx_valid[4]),
    .net4_rx_ready (net_rx_ready[4]),
    .net4_rx_data  (net_rx_data[4]),
    .phy4_tx_data  (phy_tx_data[4]),
    .clk_rx4       (clk_rx[4]),
    .rst_rx4_n     (rst_rx_n[4]),
    .phy4_rx_valid (phy_rx_valid[4]),
    .phy4_rx_data  (phy_rx_data[4]),
    .net5_tx_valid (net_tx_valid[5]),
    .net5_tx_ready (net_tx_ready[5]),
    .net5_tx_data  (net_tx_data[5]),
    .net5_rx_valid (net_rx_valid[5]),
    .net5_rx_ready (net_rx_ready[5]),
    .net5_rx_data  (net_rx_data[5]),
    .phy5_tx_data  (phy_tx_data[5]),
    .clk_rx5       (clk_rx[5]),
    .rst_rx5_n     (rst_rx_n[5]),
    .phy5_rx_valid (phy_rx_valid[5]),
    .phy5_rx_data  (phy_rx_data[5]),
    .net6_tx_valid (net_tx_valid[6]),
    .net6_tx_ready (net_tx_ready[6]),
    .net6_tx_data  (net_tx_data[6]),
    .net6_rx_valid (net_rx_valid[6]),
    .net6_rx_ready (net_rx_ready[6]),
    .net6_rx_data  (net_rx_data[6]),
    .phy6_tx_data  (phy_tx_data[6]),
    .clk_rx6       (clk_rx[6]),
    .rst_rx6_n     (rst_rx_n[6]),
    .phy6_rx_valid (phy_rx_valid[6]),
    .phy6_rx_data  (phy_rx_data[6]),
    .net7_tx_valid (net_tx_valid[7]),
    .net7_tx_ready (net_tx_ready[7]),
    .net7_tx_data  (net_tx_data[7]),
    .net7_rx_valid (net_rx_valid[7]),
    .net7_rx_ready (net_rx_ready[7]),
    .net7_rx_data  (net_rx_data[7]),
    .phy7_tx_data  (phy_tx_data[7]),
    .clk_rx7       (clk_rx[7]),
    .rst_rx7_n     (rst_rx_n[7]),
    .phy7_rx_valid (phy_rx_valid[7]),
    .phy7_rx_data  (phy_rx_data[7])
  );

  // Reads the time through a variable, because Verilator takes $realtime as whole
  // nanoseconds when it stands inside a wider expression.
  function automatic longint time_ps();
    real now;
    now = $realtime;
    return longint'(now * 1000.0);
  endfunction

  // clk_link and pclk
  initial begin
    int period_ps;
    int high_ps;
    wait (clocks_go);
    period_ps = int'(period_ns * 1000.0);
    high_ps = period_ps / 2;
    forever begin
      clk_link = 1'b1;
      #(real'(high_ps) / 1000.0);
      clk_link = 1'b0;
      #(real'(period_ps - high_ps) / 1000.0);
    end
  end

  initial begin
    wait (clocks_go);
    #(real'(random_below(10000)) / 1000.0);
    forever begin
      pclk = 1'b1;
      #5.0;
      pclk = 1'b0;
      #5.0;
    end
  end

  // Each clk_rx edge is placed at the nearest picosecond to its exact time, so a
  // 100 ppm clock alternates 903 ps periods with one 902 or 904 ps period in about eleven.
  for (genvar port = 0; port < 8; port++) begin : rx_clock
    initial begin
      real    period_ps;
      real    start_ps;
      longint edge_ps;
      longint now_ps;
      longint index;
      wait (clocks_go);
      period_ps = period_ns * 1000.0 / (1.0 + rx_ppm[port] * 1.0e-6);
      start_ps = real'(time_ps() + random_below(int'(period_ps)) + 1);
      index = 0;
      forever begin
        edge_ps = longint'(start_ps + real'(index) * period_ps);
        now_ps = time_ps();
        #(real'(edge_ps - now_ps) / 1000.0);
        clk_rx[port] = 1'b1;
        #0.451;
        clk_rx[port] = 1'b0;
        index++;
      end
    end
  end

  // link channels, port d to port d^1
  logic         push [8];
  logic [191:0] push_flit [8];
  logic         fill_skips [8];
  logic         trim_skips [8];
  logic         trim_idles [8];
  logic         channel_hold [8];
  longint       channel_busy [8];
  longint       channel_filled [8];
  longint       channel_trimmed [8];
  bit           channel_overflow [8];

  initial begin
    for (int port = 0; port < 8; port++) begin
      push[port] = 1'b0;
      push_flit[port] = '0;
      fill_skips[port] = 1'b0;
      trim_skips[port] = 1'b0;
      trim_idles[port] = 1'b0;
      channel_hold[port] = 1'b0;
    end
  end

  for (genvar direction = 0; direction < 8; direction++) begin : link_direction
    lnk_tb_channel u_channel (
      .clk_link       (clk_link),
      .clk_rx         (clk_rx[direction ^ 1]),
      .push           (push[direction]),
      .push_flit      (push_flit[direction]),
      .fill_skips     (fill_skips[direction]),
      .trim_skips     (trim_skips[direction]),
      .trim_idles     (trim_idles[direction]),
      .hold           (channel_hold[direction]),
      .rx_valid       (phy_rx_valid[direction ^ 1]),
      .rx_data        (phy_rx_data[direction ^ 1]),
      .delivered_busy (channel_busy[direction]),
      .filled         (channel_filled[direction]),
      .trimmed        (channel_trimmed[direction]),
      .overflow       (channel_overflow[direction])
    );
  end

  // Skip flits offered to each receiver. A skip that follows four valid flits
  // must be deleted, because the write side still counts those four: the read
  // pointer that it sees lags by two synchronizer flops on each side and a read.
  longint skips_offered [8];
  longint skips_certain [8];

  for (genvar port = 0; port < 8; port++) begin : skip_watch
    longint offered = 0;
    longint certain = 0;
    int     run = 0;
    int     alive = 0;

    always @(posedge clk_rx[port]) begin
      if (!rst_rx_n[port]) begin
        alive = 0;
        run = 0;
      end else begin
        alive++;
        if (phy_rx_valid[port] && flit_kind(phy_rx_data[port]) == FLIT_SKIP) begin
          offered++;
          if (run >= 4 && alive > 8 && rst_link_n) begin
            certain++;
          end
          run = 0;
        end else if (phy_rx_valid[port] && alive > 4) begin
          run++;
        end else begin
          run = 0;
        end
      end
    end

    assign skips_offered[port] = offered;
    assign skips_certain[port] = certain;
  end

  // errors
  int    error_count = 0;
  string first_error = "";

  function automatic void fail(string message);
    if (error_count >= ERROR_LIMIT) begin
      return;
    end
    error_count++;
    $display("ERROR %0.3f ns, cycle %0d: %s", $realtime, cycle, message);
    if (first_error == "") begin
      first_error = message;
    end
    if (error_count >= ERROR_LIMIT) begin
      $display("BENCH FAIL: %0d errors, the first: %s", error_count, first_error);
      $finish;
    end
  endfunction

  function automatic void note(string message);
    $display("%0.3f ns, cycle %0d: %s", $realtime, cycle, message);
  endfunction

  // traffic settings, one a port
  int  load_pct [8];
  int  request_pct [8];
  int  pool_mode [8];
  int  hot_set [8][2];
  int  sink_stall_pct [8];
  bit  sink_hold [8];
  bit  sink_stalled [8];
  bit  sustained [8];
  bit  plain_only [8];
  bit  record_installs [8];
  int  single_offer [8];
  logic [39:0] frame_pool [0:8 * 64 * POOL_CHOICES - 1];
  logic [39:0] recorded_frames [8][$];
  int  recorded_next [8];
  sent_word_t directed [8][$];
  int  offer_outcome [8];

  // directed words of committed frames that went out uncompressed, and the
  // installs that the last replay rolled back
  int  hits_uncompressed [8];
  int  rolled_back [8];
  longint taken_cycle [8];
  longint previous_taken [8];

  // scoreboard, one direction a transmitting port
  sent_word_t expected [8][$];
  int  link_generation [4];
  longint last_delivery [8];
  longint lost_words [8];

  // transmit monitor, one a port
  int           tx_state [8];
  sent_word_t   tx_pending [8][$];
  word_decoder  decoder [8];
  logic [7:0]   newest_seq [8];
  longint       new_flits [8];
  logic [135:0] sent_payload [8][256];
  logic [16:0]  sent_starts [8][256];
  longint       slot [8];
  longint       skip_reference [8];
  bit           replaying [8];
  bit           echo_turned [8];
  longint       early_accept [8];
  int           restart_cause [8];
  int           init_acks_sent [8];
  bit           unsettled [4];
  bit           restarted [8];

  // init requests that open a session after rst_link_n, skip slots included
  int           opening_slots [8];
  bit           opening_watch [8];
  int           holdoffs_checked;

  // Bytes of each flit and the cycles in which their words were taken, and the
  // cycles in which a word waited while net_tx_ready was low, for the ready bound.
  longint       out_word_cycle [8][BOUND_HISTORY][2];
  int           out_word_bytes [8][BOUND_HISTORY][2];
  bit           out_skip [8][BOUND_HISTORY];
  bit           out_other [8][BOUND_HISTORY];
  int           taken_length [8][BOUND_HISTORY];
  bit           ready_withheld [8][BOUND_HISTORY];
  bit           offer_counted [8];
  longint       bound_checks [8];

  // header fields last sent by each port
  logic         header_phase [8];
  logic         header_echo [8];
  logic [3:0]   header_epoch [8];
  longint       acked_flits [8];

  // NAKs that a port's receiver has open, answered by its partner's echo
  bit           nak_open [8];
  logic [7:0]   nak_seq [8];
  logic [7:0]   nak_ack [8];

  // installs of each sender not yet committed by a header that reached it
  logic [15:0]  outstanding [8];
  logic [3:0]   epoch_delivered [8];
  int           outstanding_peak [8];

  // Commit to lookup. A good data or idle flit on phy_rx_data whose epoch
  // covers installs that the port has sent opens a case. The case ends at the
  // first compressed word of a frame that it commits, whose lookup was checked
  // against the pending table six cycles after the word was taken. The flit
  // left the elastic buffer no earlier than the stated latencies allow, so the
  // distance between the two is never below the true latency.
  typedef struct {
    longint       written_ps;
    logic [511:0] chain_ps;
    int           chain_flits;
    logic [15:0]  epochs;
    logic [639:0] frames;
    longint       plain_check;
  } commit_case_t;

  bit           commit_watch;
  bit           commit_expected;
  logic [3:0]   rx_epoch [8];
  logic [39:0]  install_frame [8][16];
  bit           install_open [8][16];
  commit_case_t commit_open [8][$];
  longint       written_ps [8][$];
  bit           write_due [8];
  longint       link_edge_ps [EDGE_RING];
  int           commit_measured [8];
  int           commit_exact [8];
  int           commit_unresolved [8];
  int           commit_latency_max;
  int           commit_gap_max;
  int           commit_queued;

  // the far end's committed copy of each sender's dictionary, as the headers show it
  install_t     pending_install [8][$];
  logic [39:0]  committed_frame [8][256];
  bit           committed_valid [8][256];

  // recent dictionary events of each sender, printed when a word arrives wrong
  string        history [8][$];

  // receive-queue reservation check
  longint       word_end_flit [8][$];
  longint       words_acknowledged [8];
  longint       words_delivered [8];

  // injector, one a direction
  int           inject_action [8];
  int           inject_match [8];
  int           inject_count [8];
  int           inject_after [8];
  int           inject_bit [8];
  bit           install_ended [8];
  logic [191:0] inject_flit [8];
  longint       injected [8];
  bit           drop_window [8];
  int           crc_register_pending [8];
  int           crc_register_seen [8];

  // bench far end in place of a port's transmitter
  bit           far_end_on [8];
  bit           far_end_init [8];
  logic [191:0] far_end_queue [8][$];
  logic [7:0]   far_end_seq [8];

  // review cases seen
  int case_expected_while_waiting;
  int case_replay_corrupted;
  int case_second_nak;
  longint second_nak_deadline [8];
  int case_continuation;
  int case_after_commit;
  int case_install_then_nak;
  int case_reuse_entry;
  int case_three_flit;
  int case_skip_in_word;
  logic [7:0] recent_entry [8][$];

  // counts, as the registers would count them, and their values at the last clear or reset
  longint count [8][REGISTERS];
  longint count_cleared_early [8][REGISTERS];
  longint count_cleared_late [8][REGISTERS];
  longint skips_cleared_early [8];
  longint skips_cleared_late [8];
  int     latency_max;
  longint latency_cycle;
  int     latency_port;
  longint idle_bubbles;

  // throughput window
  bit     window_on;
  longint window_tx_busy [8];
  longint window_start_cycle;
  longint window_end_cycle;
  real    window_start_ns;
  real    window_end_ns;
  longint window_rx_start [8];
  longint window_rx_end [8];

  initial begin
    for (int port = 0; port < 8; port++) begin
      load_pct[port] = 0;
      request_pct[port] = 75;
      pool_mode[port] = POOL_UNIFORM;
      hot_set[port][0] = 0;
      hot_set[port][1] = 1;
      sink_stall_pct[port] = 0;
      sink_hold[port] = 0;
      sink_stalled[port] = 0;
      sustained[port] = 0;
      plain_only[port] = 0;
      record_installs[port] = 0;
      single_offer[port] = 0;
      recorded_next[port] = 0;
      offer_outcome[port] = OUTCOME_ANY;
      taken_cycle[port] = -1;
      last_delivery[port] = 0;
      lost_words[port] = 0;
      decoder[port] = new();
      inject_action[port] = 0;
      inject_match[port] = 0;
      inject_count[port] = 0;
      inject_bit[port] = 0;
      inject_flit[port] = '0;
      injected[port] = 0;
      drop_window[port] = 0;
      crc_register_pending[port] = 0;
      crc_register_seen[port] = 0;
      far_end_on[port] = 0;
      far_end_init[port] = 0;
      far_end_seq[port] = 8'd0;
      second_nak_deadline[port] = 0;
      outstanding_peak[port] = 0;
      commit_measured[port] = 0;
      write_due[port] = 0;
      commit_exact[port] = 0;
      commit_unresolved[port] = 0;
      opening_slots[port] = 0;
      opening_watch[port] = 0;
      window_tx_busy[port] = 0;
      offer_counted[port] = 0;
      bound_checks[port] = 0;
      for (int index = 0; index < BOUND_HISTORY; index++) begin
        out_word_cycle[port][index][0] = 0;
        out_word_cycle[port][index][1] = 0;
        out_word_bytes[port][index][0] = 0;
        out_word_bytes[port][index][1] = 0;
        out_skip[port][index] = 0;
        out_other[port][index] = 0;
        taken_length[port][index] = 0;
        ready_withheld[port][index] = 0;
      end
      for (int index = 0; index < REGISTERS; index++) begin
        count[port][index] = 0;
        count_cleared_early[port][index] = 0;
        count_cleared_late[port][index] = 0;
      end
      skips_cleared_early[port] = 0;
      skips_cleared_late[port] = 0;
      clear_port(port);
    end
    for (int link = 0; link < 4; link++) begin
      link_generation[link] = 0;
      unsettled[link] = 0;
    end
    case_expected_while_waiting = 0;
    case_replay_corrupted = 0;
    case_second_nak = 0;
    case_continuation = 0;
    case_after_commit = 0;
    case_install_then_nak = 0;
    case_reuse_entry = 0;
    case_three_flit = 0;
    case_skip_in_word = 0;
    holdoffs_checked = 0;
    commit_watch = 0;
    commit_expected = 0;
    commit_latency_max = 0;
    commit_gap_max = 0;
    commit_queued = 0;
    latency_max = 0;
    latency_cycle = 0;
    latency_port = 0;
    idle_bubbles = 0;
    window_on = 0;
  end

  // Forgets what a port's transmitter and receiver held, as a restart or reset does.
  function automatic void clear_port(int port);
    tx_pending[port].delete();
    decoder[port].clear();
    newest_seq[port] = 8'hFF;
    new_flits[port] = 0;
    slot[port] = 0;
    skip_reference[port] = -1;
    replaying[port] = 0;
    echo_turned[port] = 0;
    restart_cause[port] = 0;
    restarted[port] = 0;
    header_phase[port] = 1'b0;
    header_echo[port] = 1'b0;
    header_epoch[port] = 4'd0;
    acked_flits[port] = 0;
    nak_open[port] = 0;
    outstanding[port] = '0;
    epoch_delivered[port] = 4'd0;
    pending_install[port].delete();
    for (int entry = 0; entry < 256; entry++) begin
      committed_valid[port][entry] = 0;
    end
    forget_commits(port);
    rx_epoch[port] = 4'd0;
    word_end_flit[port].delete();
    words_acknowledged[port] = 0;
    words_delivered[port ^ 1] = 0;
    recent_entry[port].delete();
    tx_state[port] = STATE_RESET;
    early_accept[port] = -1;
    init_acks_sent[port] = 0;
  endfunction

  // network words
  function automatic logic [39:0] next_frame(int port);
    int          set_index;
    logic [63:0] fresh;
    case (pool_mode[port])
      POOL_HOT: begin
        set_index = hot_set[port][random_below(2)];
        return frame_pool[port * 64 * POOL_CHOICES + set_index * POOL_CHOICES + random_below(POOL_CHOICES)];
      end
      POOL_FRESH: begin
        fresh = {random32(), random32()};
        return fresh[39:0];
      end
      POOL_RECORDED: begin
        if (recorded_frames[port].size() != 0) begin
          recorded_next[port] = (recorded_next[port] + 1) % recorded_frames[port].size();
          return recorded_frames[port][recorded_next[port]];
        end
        return frame_pool[port * 64 * POOL_CHOICES + random_below(64 * POOL_CHOICES)];
      end
      default: begin
        return frame_pool[port * 64 * POOL_CHOICES + random_below(64 * POOL_CHOICES)];
      end
    endcase
  endfunction

  function automatic logic [191:0] next_word(int port);
    logic [191:0] word;
    word = random192();
    if (pool_mode[port] == POOL_RECORDED || random_below(100) < request_pct[port]) begin
      word[NET_REQUEST_BIT] = 1'b1;
      word[51:12] = next_frame(port);
    end else begin
      word[NET_REQUEST_BIT] = 1'b0;
    end
    return word;
  endfunction

  // Reset tracking in clk_link edges. A reset may fall on an edge that the design has
  // already taken, so outputs are judged from the third edge of a reset on.
  int link_reset_edges = 0;
  int link_reset_low = 0;
  bit link_reset_seen = 0;

  // main clk_link process: sources, sinks, scoreboard, monitors, injectors
  always @(posedge clk_link) begin
    link_edge_ps[cycle % EDGE_RING] = time_ps();
    if (!rst_link_n) begin
      link_reset_edges <= 0;
      link_reset_low <= link_reset_low + 1;

      // a reset clears the counters as CTRL.clear_counters does
      for (int port = 0; port < 8; port++) begin
        count_cleared_early[port] = count[port];
        count_cleared_late[port] = count[port];
        skips_cleared_early[port] = skips_certain[port];
        skips_cleared_late[port] = skips_offered[port];
      end
    end else begin
      link_reset_low <= 0;
      if (link_reset_edges < 1000000) begin
        link_reset_edges <= link_reset_edges + 1;
      end
    end
    for (int port = 0; port < 8; port++) begin
      watch_network(port);
    end
    for (int port = 0; port < 8; port++) begin
      watch_phy(port);
    end
    if (rst_link_n && link_reset_edges >= RESET_SETTLE) begin
      for (int port = 0; port < 8; port++) begin
        check_ready_bound(port);
      end
    end
    for (int link = 0; link < 4; link++) begin
      check_progress(link * 2);
      check_progress(link * 2 + 1);
    end
    if (window_on) begin
      for (int port = 0; port < 8; port++) begin
        if (flit_kind(phy_tx_data[port]) != FLIT_IDLE) begin
          window_tx_busy[port]++;
        end
      end
    end
    if (cycle > cycle_limit) begin
      $display("BENCH FAIL: watchdog, the run passed %0d cycles", cycle_limit);
      $finish;
    end
    cycle <= cycle + 1;
  end

  // network side of one port
  function automatic void watch_network(int port);
    sent_word_t entry;
    bit         reset_held;
    bit         free;
    bit         stall;
    reset_held = !rst_link_n && link_reset_low >= 3 && link_reset_seen;

    // no transfer while the logic behind the port is in reset
    if (reset_held && net_tx_ready[port]) begin
      fail($sformatf("port %0d has net_tx_ready high during rst_link_n", port));
    end
    if (reset_held && net_rx_valid[port]) begin
      fail($sformatf("port %0d has net_rx_valid high during rst_link_n", port));
    end

    // transmit handshake; a word that meets a reset is lost with it
    if (net_tx_valid[port] && net_tx_ready[port] && rst_link_n) begin
      entry.word = net_tx_data[port];
      entry.generation = link_generation[port / 2];
      entry.cycle = cycle;
      entry.plain = plain_only[port];
      entry.outcome = offer_outcome[port];
      previous_taken[port] = taken_cycle[port];
      taken_cycle[port] = cycle;
      expected[port].push_back(entry);
      tx_pending[port].push_back(entry);
      count[port][REG_TX_WORDS]++;

      // ready rises with the link, a few cycles before its first idle or data flit leaves
      if (tx_state[port] != STATE_ACTIVE && early_accept[port] < 0) begin
        early_accept[port] = cycle;
      end
    end

    // The ready rule counts the word offered in the last cycle whenever ready was
    // high, so a cycle is judged only if that word was really taken.
    taken_length[port][cycle % BOUND_HISTORY] = (net_tx_valid[port] && net_tx_ready[port] && rst_link_n) ? WORD_FULL_BYTES : 0;
    ready_withheld[port][cycle % BOUND_HISTORY] = sustained[port] && rst_link_n && tx_state[port] == STATE_ACTIVE
                                                  && !unsettled[port / 2] && net_tx_valid[port] && !net_tx_ready[port]
                                                  && offer_counted[port] && !nak_open[port ^ 1] && !replaying[port]
                                                  && new_flits[port] - acked_flits[port ^ 1] <= BOUND_HELD_FLITS;
    offer_counted[port] = net_tx_valid[port] || !net_tx_ready[port];

    // offer the next word; valid and data hold until taken
    free = !net_tx_valid[port] || net_tx_ready[port];
    if (free) begin
      offer_outcome[port] = OUTCOME_ANY;
      if (directed[port].size() != 0) begin
        entry = directed[port].pop_front();
        offer_outcome[port] = entry.outcome;
        net_tx_valid[port] <= 1'b1;
        net_tx_data[port] <= entry.word;
      end else if (single_offer[port] > 0) begin
        single_offer[port]--;
        net_tx_valid[port] <= 1'b1;
        net_tx_data[port] <= next_word(port);
      end else if (load_pct[port] > 0 && random_below(100) < load_pct[port]) begin
        net_tx_valid[port] <= 1'b1;
        net_tx_data[port] <= next_word(port);
      end else begin
        net_tx_valid[port] <= 1'b0;
      end
    end

    // receive handshake
    if (net_rx_valid[port] && net_rx_ready[port] && rst_link_n) begin
      deliver(port ^ 1, net_rx_data[port]);
    end

    // The sink drains whenever its own stall schedule allows, never waiting for net_tx_ready.
    assert (net_rx_ready[port] == !sink_stalled[port])
      else $error("port %0d sink ready does not follow its stall schedule", port);
    assert (!(net_rx_valid[port] && !net_rx_ready[port] && !sink_stalled[port]))
      else $error("port %0d sink held a word outside its stall schedule", port);
    stall = sink_hold[port] || (sink_stall_pct[port] > 0 && random_below(100) < sink_stall_pct[port]);
    sink_stalled[port] <= stall;
    net_rx_ready[port] <= !stall;
  endfunction

  // scoreboard: words leave in order, and only words taken before a restart may be missing
  function automatic void deliver(int direction, logic [191:0] word);
    int link;
    link = direction / 2;
    count[direction ^ 1][REG_RX_WORDS]++;
    words_delivered[direction ^ 1]++;
    while (expected[direction].size() != 0 && expected[direction][0].word != word
           && expected[direction][0].generation < link_generation[link]) begin
      void'(expected[direction].pop_front());
      lost_words[direction]++;
    end
    if (expected[direction].size() == 0) begin
      fail($sformatf("port %0d delivered %h, which port %0d never sent", direction ^ 1, word, direction));
    end else if (expected[direction][0].word != word) begin
      fail($sformatf("port %0d delivered %h where %h, taken by port %0d in cycle %0d, was due",
                     direction ^ 1, word, expected[direction][0].word, direction, expected[direction][0].cycle));
      foreach (history[direction][index]) begin
        $display("  port %0d history: %s", direction, history[direction][index]);
      end
    end else begin
      void'(expected[direction].pop_front());
      last_delivery[direction] = cycle;
    end
  endfunction

  // a direction with words due must deliver one now and then
  function automatic void check_progress(int direction);
    if (expected[direction].size() == 0 || sink_hold[direction ^ 1] || channel_hold[direction]) begin
      last_delivery[direction] = cycle;
    end else if (expected[direction][0].generation < link_generation[direction / 2]) begin
      last_delivery[direction] = cycle;
    end else if (cycle - last_delivery[direction] > HANG_CYCLES) begin
      fail($sformatf("no word from port %0d to port %0d for %0d cycles, %0d waiting",
                     direction, direction ^ 1, HANG_CYCLES, expected[direction].size()));
      last_delivery[direction] = cycle;
    end
  endfunction

  // words taken before a restart or reset may be lost with it
  function automatic void restart_link(int link);
    link_generation[link]++;
    unsettled[link] = 1;
  endfunction

  // PHY transmit side of one port
  function automatic void watch_phy(int port);
    logic [191:0] flit;
    logic [1:0]   kind;
    logic [7:0]   seq;
    bit           fresh;
    bit           continues_install;
    bit           bad_crc;
    int           partner;
    flit = phy_tx_data[port];
    kind = flit_kind(flit);
    seq = flit_seq(flit);
    partner = port ^ 1;
    watch_opening(port, flit);

    // nothing is judged in reset and in the cycles that the reset synchronizers need
    if (!rst_link_n || link_reset_edges < RESET_SETTLE) begin
      if (!rst_link_n && tx_state[port] != STATE_RESET) begin
        clear_port(port);
      end
      push[port] <= 1'b1;
      push_flit[port] <= flit;
      return;
    end
    slot[port]++;
    echo_turned[port] = 0;
    install_ended[port] = 0;

    // start this cycle's record for the ready bound
    out_word_cycle[port][cycle % BOUND_HISTORY][0] = cycle;
    out_word_cycle[port][cycle % BOUND_HISTORY][1] = cycle;
    out_word_bytes[port][cycle % BOUND_HISTORY][0] = 0;
    out_word_bytes[port][cycle % BOUND_HISTORY][1] = 0;
    out_skip[port][cycle % BOUND_HISTORY] = kind == FLIT_SKIP;
    out_other[port][cycle % BOUND_HISTORY] = kind == FLIT_INIT;

    // CRC of every flit, but one that the register asked to be wrong
    bad_crc = !crc_good(flit);
    if (bad_crc) begin
      if (crc_register_pending[port] > 0 && crc32(flit[191:32]) == (flit[31:0] ^ 32'd1)) begin
        crc_register_pending[port]--;
        crc_register_seen[port]++;
        count[partner][REG_RX_CRC_ERRORS]++;
      end else begin
        fail($sformatf("port %0d sent a flit with a bad CRC: %h", port, flit));
      end
    end

    fresh = 0;
    continues_install = 0;
    case (kind)
      FLIT_INIT: watch_init(port, flit);
      FLIT_SKIP: begin
        count[port][REG_TX_SKIPS]++;
        if (decoder[port].in_word()) begin
          case_skip_in_word++;
        end
        if (flit_payload(flit) != 0) begin
          fail($sformatf("port %0d sent a skip flit with a payload", port));
        end
        if (tx_state[port] == STATE_ACTIVE && skip_reference[port] >= 0 && slot[port] - skip_reference[port] != SKIP_INTERVAL) begin
          fail($sformatf("port %0d sent a skip flit %0d slots after the last, not %0d", port, slot[port] - skip_reference[port], SKIP_INTERVAL));
        end
        skip_reference[port] = slot[port];
      end
      default: begin
        if (tx_state[port] != STATE_ACTIVE) begin
          become_active(port);
        end
        if (!bad_crc) begin
          watch_header(port, flit);
        end
        if (kind == FLIT_IDLE) begin
          watch_idle(port, flit);
        end else begin
          fresh = seq == newest_seq[port] + 8'd1;
          continues_install = fresh && decoder[port].in_install_word();
          watch_data(port, flit, fresh);
        end
      end
    endcase
    if (tx_state[port] == STATE_ACTIVE && skip_reference[port] >= 0 && slot[port] - skip_reference[port] > SKIP_INTERVAL) begin
      fail($sformatf("port %0d sent no skip flit in %0d slots", port, SKIP_INTERVAL));
      skip_reference[port] = slot[port];
    end
    inject(port, flit, fresh, continues_install);
  endfunction

  // A port takes nothing in its hold-off, so it still has seen no init when the
  // hold-off ends and sends one more request from the init state. Its first
  // other flit after rst_link_n therefore follows at least 257 request slots.
  function automatic void watch_opening(int port, logic [191:0] flit);
    bit request;
    if (!rst_link_n) begin
      opening_slots[port] = 0;
      opening_watch[port] = 1;
      return;
    end
    request = flit_kind(flit) == FLIT_INIT && payload_byte(flit_payload(flit), 0) == INIT_REQ;

    // The port leaves reset five edges after the release and then holds off for
    // 256 cycles. Until then every flit with a good CRC must be an init request.
    if (link_reset_seen && link_reset_edges < RELEASE_EDGES + HOLDOFF_CYCLES) begin
      if (!request && crc_good(flit)) begin
        fail($sformatf("port %0d sent %s flit %h with a good CRC %0d cycles after rst_link_n rose, in its hold-off, which sends init requests only",
                       port, flit_kind(flit) == FLIT_IDLE ? "an idle" : (flit_kind(flit) == FLIT_DATA ? "a data" : (flit_kind(flit) == FLIT_SKIP ? "a skip" : "an init")),
                       flit[191:168], link_reset_edges + 1));
      end
      if (link_reset_edges == RELEASE_EDGES + HOLDOFF_CYCLES - 1) begin
        holdoffs_checked++;
      end
    end
    if (!opening_watch[port]) begin
      return;
    end
    if (request || (opening_slots[port] != 0 && flit_kind(flit) == FLIT_SKIP)) begin
      opening_slots[port]++;
    end else if (opening_slots[port] != 0) begin
      opening_watch[port] = 0;
      if (opening_slots[port] < HOLDOFF_CYCLES + 1) begin
        fail($sformatf("port %0d sent %h after only %0d init request slots since rst_link_n, so it took an init flit in its hold-off",
                       port, flit[191:160], opening_slots[port]));
      end
    end
  endfunction

  // A word that waited while ready was low must not have fitted: the bytes of
  // older words still to come in its four flits, with the words that the rule
  // still counted at full length, exceed what the bound allows.
  function automatic void check_ready_bound(int port);
    longint offered;
    int     ahead;
    int     guessed;
    int     limit;
    int     index;
    bit     skip;
    bit     other;
    offered = cycle - (BOUND_FIRST_VISIBLE + BOUND_SLOTS - 1);
    if (offered < BOUND_HISTORY || !ready_withheld[port][offered % BOUND_HISTORY]) begin
      return;
    end
    ahead = 0;
    skip = 0;
    other = 0;
    for (longint visible = offered + BOUND_FIRST_VISIBLE; visible <= cycle; visible++) begin
      index = int'(visible % BOUND_HISTORY);
      skip = skip | out_skip[port][index];
      other = other | out_other[port][index];
      for (int part = 0; part < 2; part++) begin
        if (out_word_cycle[port][index][part] < offered) begin
          ahead += out_word_bytes[port][index][part];
        end
      end
    end
    guessed = 0;
    for (longint earlier = offered - BOUND_GUESS_CYCLES; earlier < offered; earlier++) begin
      index = int'(earlier % BOUND_HISTORY);
      if (taken_length[port][index] != 0) begin
        guessed += WORD_FULL_BYTES - taken_length[port][index];
      end
    end
    if (other) begin
      return;
    end
    limit = skip ? BOUND_AHEAD_SKIP : BOUND_AHEAD;
    bound_checks[port]++;
    if (ahead + guessed <= limit) begin
      fail($sformatf("port %0d held net_tx_ready low in cycle %0d with %0d bytes ahead (%0d at most while lengths were open), which the bound of %0d allows",
                     port, offered, ahead, ahead + guessed, limit));
    end
  endfunction

  function automatic void watch_init(int port, logic [191:0] flit);
    logic [7:0] init_type;
    sent_word_t taken_now [$];
    init_type = payload_byte(flit_payload(flit), 0);
    if (init_type < INIT_REQ || init_type > INIT_CONF || flit_payload(flit)[127:0] != 0) begin
      fail($sformatf("port %0d sent a malformed init flit: %h", port, flit));
    end
    if (init_type == INIT_CONF) begin
      if (tx_state[port] != STATE_ACTIVE) begin
        fail($sformatf("port %0d sent an init confirm while not active", port));
      end
      return;
    end
    if (flit_seq(flit) != 0) begin
      fail($sformatf("port %0d sent an init flit with seq %0d, not 0", port, flit_seq(flit)));
    end
    if (tx_state[port] == STATE_ACTIVE) begin
      if (restart_cause[port] == 0) begin
        fail($sformatf("port %0d restarted its link with no reset, no init request and no acknowledge", port));
      end
      note($sformatf("port %0d restarts its link", port));

      // Keep a word taken in this cycle. The restart took effect a few cycles
      // before its first init flit, and the port can be active again already.
      taken_now.delete();
      foreach (tx_pending[port][index]) begin
        if (tx_pending[port][index].cycle == cycle) begin
          taken_now.push_back(tx_pending[port][index]);
        end
      end
      clear_port(port);
      restart_link(port / 2);
      tx_pending[port] = taken_now;
      restarted[port] = 1;
    end

    // an acknowledge restarts an active far end that has taken a data or idle flit
    if (init_type == INIT_ACK && tx_state[port ^ 1] == STATE_ACTIVE) begin
      restart_cause[port ^ 1] = 1;
    end
    if (init_type == INIT_ACK) begin
      init_acks_sent[port]++;
    end
    if (tx_state[port] == STATE_RESET) begin
      restarted[port] = 1;
    end
    tx_state[port] = STATE_INIT;
  endfunction

  function automatic void become_active(int port);
    int link;
    link = port / 2;
    if (early_accept[port] >= 0 && cycle - early_accept[port] > ACTIVE_LEAD) begin
      fail($sformatf("port %0d took a word in cycle %0d, %0d cycles before its link was active",
                     port, early_accept[port], cycle - early_accept[port]));
    end
    early_accept[port] = -1;
    if (init_acks_sent[port] == 0 && link_reset_seen) begin
      fail($sformatf("port %0d went active without sending an init acknowledge", port));
    end
    tx_state[port] = STATE_ACTIVE;
    restart_cause[port] = 0;
    if (tx_state[port ^ 1] == STATE_ACTIVE && restarted[port] && restarted[port ^ 1]) begin
      unsettled[link] = 0;
      restarted[port] = 0;
      restarted[port ^ 1] = 0;
    end
  endfunction

  // header fields of an idle or data flit with a good CRC
  function automatic void watch_header(int port, logic [191:0] flit);
    int         partner;
    logic [3:0] epoch;
    logic [7:0] ack;
    longint     ack_flits;
    int         steps;
    logic [7:0] seq_distance;
    logic [3:0] epoch_distance;
    partner = port ^ 1;
    epoch = flit_epoch(flit);
    ack = flit_ack(flit);

    // receiver side: a new NAK phase opens a NAK, and the ack stands still until the replay arrives
    if (flit_nak_phase(flit) != header_phase[port]) begin
      count[port][REG_RX_NAKS]++;
      if (!unsettled[port / 2]) begin
        if (nak_open[port]) begin
          fail($sformatf("port %0d started a NAK while waiting for the replay of its last", port));
        end
        if (second_nak_deadline[port] != 0) begin
          case_second_nak++;
          second_nak_deadline[port] = 0;
          note($sformatf("port %0d NAKs again after its replay started with a corrupted flit", port));
        end
      end
      nak_open[port] = 1;
      nak_seq[port] = ack + 8'd1;
      nak_ack[port] = ack;
    end else if (nak_open[port] && ack != nak_ack[port] && !unsettled[port / 2]) begin
      fail($sformatf("port %0d accepted a flit (ack %0d to %0d) while waiting for a replay", port, nak_ack[port], ack));
    end
    header_phase[port] = flit_nak_phase(flit);
    if (second_nak_deadline[port] != 0 && cycle > second_nak_deadline[port]) begin
      fail($sformatf("port %0d did not NAK again after the first replayed flit was corrupted", port));
      second_nak_deadline[port] = 0;
    end

    // transmitter side: a new echo answers the partner's NAK and starts the replay at its seq
    if (flit_echo(flit) != header_echo[port]) begin
      count[port][REG_TX_NAKS]++;
      if (!unsettled[port / 2]) begin
        if (!nak_open[partner] || flit_echo(flit) != header_phase[partner]) begin
          fail($sformatf("port %0d changed its echo with no NAK from port %0d", port, partner));
        end else if (flit_seq(flit) != nak_seq[partner]) begin
          fail($sformatf("port %0d answered the NAK of port %0d from seq %0d, not %0d",
                         port, partner, flit_seq(flit), nak_seq[partner]));
        end
      end
      nak_open[partner] = 0;
      outstanding[port] = '0;
      rolled_back[port] = pending_install[port].size();
      pending_install[port].delete();
      forget_commits(port);
      replaying[port] = 1;
      echo_turned[port] = 1;
    end
    header_echo[port] = flit_echo(flit);

    // acknowledgements of the partner's flits
    if (!unsettled[port / 2]) begin
      seq_distance = newest_seq[partner] - ack;
      steps = int'(seq_distance);
      ack_flits = new_flits[partner] - steps;
      if (steps < REPLAY_FLITS + 1 && ack_flits > acked_flits[port]) begin
        count[port][REG_RX_ACCEPTED_FLITS] += ack_flits - acked_flits[port];
        acked_flits[port] = ack_flits;
        while (word_end_flit[partner].size() != 0 && word_end_flit[partner][0] <= ack_flits) begin
          void'(word_end_flit[partner].pop_front());
          words_acknowledged[partner]++;
        end
        if (words_acknowledged[partner] - words_delivered[port] > QUEUE_WORDS) begin
          fail($sformatf("port %0d acknowledged %0d words beyond those delivered, more than its %0d-word queue (ack %0d is flit %0d of port %0d, %0d words acknowledged, %0d delivered, %0d sent and not delivered)",
                         port, words_acknowledged[partner] - words_delivered[port], QUEUE_WORDS, ack, ack_flits, partner,
                         words_acknowledged[partner], words_delivered[port], expected[partner].size()));
        end
      end
    end

    // committed epoch: it may only move over epochs that the partner sent and has not rolled back
    if (epoch != header_epoch[port]) begin
      if (!unsettled[port / 2]) begin
        epoch_distance = epoch - header_epoch[port];
        steps = int'(epoch_distance);
        for (int step = 1; step <= steps; step++) begin
          if (!outstanding[partner][header_epoch[port] + 4'(step)]) begin
            fail($sformatf("port %0d committed epoch %0d, which port %0d has no install for",
                           port, header_epoch[port] + 4'(step), partner));
            break;
          end
        end
      end
      header_epoch[port] = epoch;
    end
  endfunction

  function automatic void watch_idle(int port, logic [191:0] flit);
    if (flit_payload(flit) != 0) begin
      fail($sformatf("port %0d sent an idle flit with a payload", port));
    end
    if (!nak_open[port ^ 1] && !replaying[port] && flit_seq(flit) != newest_seq[port] + 8'd1) begin
      fail($sformatf("port %0d sent an idle flit with seq %0d, not the next %0d", port, flit_seq(flit), newest_seq[port] + 8'd1));
    end
    replaying[port] = 0;
    if (sustained[port] && (tx_pending[port].size() != 0 || net_tx_valid[port])) begin
      idle_bubbles++;
      fail($sformatf("port %0d sent an idle flit while %0d words waited and valid was %0d under sustained load",
                     port, tx_pending[port].size(), net_tx_valid[port]));
    end
  endfunction

  function automatic void watch_data(int port, logic [191:0] flit, bit fresh);
    logic [7:0]   seq;
    logic [135:0] payload;
    logic [135:0] replayed;
    int           held;
    int           partner;
    int           carried;
    int           index;
    seq = flit_seq(flit);
    payload = flit_payload(flit);
    partner = port ^ 1;
    if (fresh) begin
      newest_seq[port] = seq;
      new_flits[port]++;
      count[port][REG_TX_DATA_FLITS]++;
      replaying[port] = 0;

      // the replay store holds at most 128 flits beyond the partner's ack
      held = int'(new_flits[port] - acked_flits[partner]);
      if (!unsettled[port / 2] && held > REPLAY_FLITS) begin
        fail($sformatf("port %0d sent seq %0d with %0d flits unacknowledged", port, seq, held));
      end

      // the expected flit sent before the sender saw the NAK must be dropped by the waiting receiver
      if (nak_open[partner] && seq == nak_seq[partner] && flit_echo(flit) != header_phase[partner]) begin
        case_expected_while_waiting++;
      end
      if (decoder[port].needed > PAYLOAD_BYTES) begin
        case_three_flit++;
      end

      // note whose bytes the flit carries: the word in progress, then the next one
      index = cycle % BOUND_HISTORY;
      carried = decoder[port].needed;
      if (tx_pending[port].size() > 0) begin
        out_word_cycle[port][index][0] = tx_pending[port][0].cycle;
      end
      if (tx_pending[port].size() > 1) begin
        out_word_cycle[port][index][1] = tx_pending[port][1].cycle;
      end
      decoder[port].feed(payload);
      if (decoder[port].error != "") begin
        fail($sformatf("port %0d seq %0d: %s", port, seq, decoder[port].error));
      end
      if (carried == 0) begin
        out_word_bytes[port][index][0] = decoder[port].used;
      end else begin
        out_word_bytes[port][index][0] = carried < decoder[port].used ? carried : decoder[port].used;
        out_word_bytes[port][index][1] = decoder[port].used - out_word_bytes[port][index][0];
      end
      sent_payload[port][seq] = payload;
      sent_starts[port][seq] = decoder[port].starts;
      if (decoder[port].done) begin
        word_sent(port, decoder[port].word_data);
      end
    end else if (8'(newest_seq[port] - seq) < 8'(REPLAY_FLITS)) begin

      // a replayed flit is the original with the install bit of each word header in it cleared
      out_other[port][cycle % BOUND_HISTORY] = 1;
      replayed = sent_payload[port][seq];
      for (int index = 0; index < PAYLOAD_BYTES; index++) begin
        if (sent_starts[port][seq][index]) begin
          replayed[135 - 8 * index - 2] = 1'b0;
        end
      end
      if (payload != replayed) begin
        fail($sformatf("port %0d replayed seq %0d as %h, not %h", port, seq, payload, replayed));
      end
      count[port][REG_TX_REPLAYED_FLITS]++;
      if (seq == newest_seq[port]) begin
        replaying[port] = 0;
      end
    end else begin
      fail($sformatf("port %0d sent data seq %0d outside its window (newest %0d)", port, seq, newest_seq[port]));
    end
  endfunction

  // a word whose last byte has just appeared on phy_tx_data
  function automatic void word_sent(int port, logic [207:0] data);
    sent_word_t head;
    string      problem;
    int         latency;
    logic [3:0] epoch;
    int         partner;
    partner = port ^ 1;
    if (tx_pending[port].size() == 0) begin
      fail($sformatf("port %0d sent a word that it never took: %h", port, data));
      return;
    end
    head = tx_pending[port].pop_front();
    problem = check_link_word(data, head.word);
    if (cycle - head.cycle < BOUND_HISTORY) begin
      taken_length[port][head.cycle % BOUND_HISTORY] = word_length(data[207:200]);
    end
    if (problem != "") begin
      fail($sformatf("port %0d sent word %h taken in cycle %0d as %h: %s", port, head.word, head.cycle, data, problem));
    end
    if (head.plain && (word_kind(data) == WORD_COMPRESSED || word_install(data))) begin
      fail($sformatf("port %0d compressed or installed word %h with compression disabled", port, head.word));
    end
    if (head.outcome == OUTCOME_INSTALL && !word_install(data)) begin
      fail($sformatf("port %0d sent frame %h (set %0d) without install, although its lookup had to miss with permission and a free bank",
                     port, head.word[51:12], head.word[17:12]));
    end
    if (head.outcome == OUTCOME_COMPRESSED && word_kind(data) != WORD_COMPRESSED) begin
      fail($sformatf("port %0d sent frame %h (set %0d) uncompressed, although the far end had committed it and no other port used the bank",
                     port, head.word[51:12], head.word[17:12]));
    end
    if (head.outcome == OUTCOME_HIT && word_kind(data) != WORD_COMPRESSED) begin
      hits_uncompressed[port]++;
    end

    // latency from the transfer to the cycle of the word's last byte
    latency = int'(cycle - head.cycle);
    if (latency > latency_max) begin
      latency_max = latency;
      latency_cycle = cycle;
      latency_port = port;
    end
    if (latency > LATENCY_BOUND) begin
      fail($sformatf("port %0d word taken in cycle %0d reached phy_tx_data after %0d cycles", port, head.cycle, latency));
    end
    word_end_flit[port].push_back(new_flits[port]);
    if (word_kind(data) == WORD_REQUEST || word_kind(data) == WORD_COMPRESSED) begin
      commit_lookup(port, head.word[51:12], head.cycle + CHECK_STAGE, word_kind(data) == WORD_COMPRESSED);
    end

    // compressed words may only name entries that the far end has committed
    if (word_kind(data) == WORD_COMPRESSED) begin
      count[port][REG_TX_COMPRESSED]++;
      if (!unsettled[port / 2] && (!committed_valid[port][word_entry(data)]
          || committed_frame[port][word_entry(data)] != head.word[51:12])) begin
        fail($sformatf("port %0d compressed word %h to entry %h, which port %0d %s", port, head.word,
                       word_entry(data), partner, committed_valid[port][word_entry(data)]
                       ? $sformatf("holds with frame %h", committed_frame[port][word_entry(data)]) : "has not committed"));
      end
      recent_entry[port].push_back(word_entry(data));
      remember(port, $sformatf("compressed seq %0d entry %h frame %h", newest_seq[port], word_entry(data), head.word[51:12]));
      if (recent_entry[port].size() > 4) begin
        void'(recent_entry[port].pop_front());
      end
    end
    if (word_install(data)) begin
      count[port][REG_TX_INSTALLS]++;
      install_ended[port] = 1;
      epoch = word_epoch(data);
      foreach (recent_entry[port][index]) begin
        if (recent_entry[port][index] == word_install_index(data)) begin
          case_reuse_entry++;
        end
      end
      if (record_installs[port]) begin
        recorded_frames[port].push_back(head.word[51:12]);
      end
      if (!unsettled[port / 2]) begin
        if (epoch == epoch_delivered[port]) begin
          fail($sformatf("port %0d installed with epoch %0d, which the far end has already committed", port, epoch));
        end else if (outstanding[port][epoch]) begin
          fail($sformatf("port %0d installed with epoch %0d while that epoch was still outstanding", port, epoch));
        end
      end
      outstanding[port][epoch] = 1'b1;
      install_frame[port][epoch] = head.word[51:12];
      install_open[port][epoch] = 1;
      pending_install[port].push_back('{epoch: epoch, index: word_install_index(data), frame: head.word[51:12]});
      remember(port, $sformatf("install seq %0d epoch %0d entry %h frame %h", newest_seq[port], epoch, word_install_index(data), head.word[51:12]));
      if ($countones(outstanding[port]) > outstanding_peak[port]) begin
        outstanding_peak[port] = $countones(outstanding[port]);
      end
      if ($countones(outstanding[port]) > INSTALL_LIMIT) begin
        fail($sformatf("port %0d has more than %0d installs outstanding", port, INSTALL_LIMIT));
      end
    end
  endfunction

  function automatic void remember(int port, string event_text);
    history[port].push_back($sformatf("cycle %0d %s", cycle, event_text));
    if (history[port].size() > 12) begin
      void'(history[port].pop_front());
    end
  endfunction

  function automatic void commit_install(int port, logic [3:0] epoch);
    foreach (pending_install[port][index]) begin
      if (pending_install[port][index].epoch == epoch) begin
        remember(port, $sformatf("far end commits epoch %0d: entry %h frame %h", epoch,
                                 pending_install[port][index].index, pending_install[port][index].frame));
        committed_frame[port][pending_install[port][index].index] = pending_install[port][index].frame;
        committed_valid[port][pending_install[port][index].index] = 1;
        pending_install[port].delete(index);
        break;
      end
    end
  endfunction

  // A rollback or restart voids the installs in flight, and the cases they opened.
  function automatic void forget_commits(int port);
    for (int epoch = 0; epoch < 16; epoch++) begin
      install_open[port][epoch] = 0;
    end
    commit_open[port].delete();
  endfunction

  // A good header on phy_rx_data whose epoch covers installs that the port has
  // sent opens a case, while the probe runs.
  function automatic void header_commits(int port, logic [191:0] flit);
    commit_case_t entry;
    logic [3:0]   epoch;
    entry.epochs = '0;
    entry.frames = '0;
    epoch = rx_epoch[port];
    while (epoch != flit_epoch(flit)) begin
      epoch = epoch + 4'd1;
      if (install_open[port][epoch]) begin
        entry.epochs[epoch] = 1'b1;
        entry.frames[40 * epoch +: 40] = install_frame[port][epoch];
        install_open[port][epoch] = 0;
      end
    end
    rx_epoch[port] = flit_epoch(flit);
    if (commit_watch && entry.epochs != 0) begin
      entry.written_ps = -1;
      entry.plain_check = -1;
      entry.chain_ps = '0;
      entry.chain_flits = written_ps[port].size();
      foreach (written_ps[port][index]) begin
        entry.chain_ps[64 * index +: 64] = written_ps[port][index];
      end
      commit_open[port].push_back(entry);
    end
  endfunction

  // the first clk_link edge at or after a time, by its cycle number
  function automatic longint edge_from(longint at_ps);
    longint found;
    found = -1;
    for (longint edge_cycle = cycle; edge_cycle >= 0 && edge_cycle > cycle - EDGE_RING; edge_cycle--) begin
      if (link_edge_ps[edge_cycle % EDGE_RING] < at_ps) begin
        break;
      end
      found = edge_cycle;
    end
    return found;
  endfunction

  // Closes the case of a committed frame at its first compressed lookup.
  function automatic void commit_lookup(int port, logic [39:0] frame, longint check, bit compressed);
    longint written_edge;
    longint earlier_edge;
    longint left;
    int     latency;
    foreach (commit_open[port][index]) begin
      for (int epoch = 0; epoch < 16; epoch++) begin
        if (commit_open[port][index].epochs[epoch] && commit_open[port][index].frames[40 * epoch +: 40] == frame) begin
          if (!compressed) begin
            commit_open[port][index].plain_check = check;
            return;
          end
          written_edge = edge_from(commit_open[port][index].written_ps);
          if (commit_open[port][index].written_ps < 0 || written_edge < 0) begin
            commit_unresolved[port]++;
            commit_open[port].delete(index);
            return;
          end

          // The flit was registered at its clk_rx edge and written one edge later.
          // The write pointer then passes two clk_link flops, so the flit can leave
          // the buffer at the earliest in the cycle after the second. The buffer
          // gives one flit a cycle, so it also leaves after the flits written
          // before it. Skip flits are left out of that chain, because the buffer
          // may have deleted them.
          left = -1;
          for (int flit = 0; flit < commit_open[port][index].chain_flits; flit++) begin
            earlier_edge = edge_from(commit_open[port][index].chain_ps[64 * flit +: 64]);
            if (earlier_edge >= 0) begin
              left = (earlier_edge + 2 > left + 1) ? earlier_edge + 2 : left + 1;
            end
          end
          left = (written_edge + 2 > left + 1) ? written_edge + 2 : left + 1;
          if (left > written_edge + 2) begin
            commit_queued++;
          end
          latency = int'(check - left);
          if (latency < 1) begin
            fail($sformatf("port %0d compressed frame %h in cycle %0d, before the flit that commits it could leave its elastic buffer in cycle %0d",
                           port, frame, check, left));
          end
          commit_measured[port]++;
          if (commit_open[port][index].plain_check == check - 1) begin
            commit_exact[port]++;
          end else if (commit_open[port][index].plain_check >= 0 && int'(check - commit_open[port][index].plain_check) > commit_gap_max) begin
            commit_gap_max = int'(check - commit_open[port][index].plain_check);
          end
          if (latency > commit_latency_max) begin
            commit_latency_max = latency;
          end
          if (latency > COMMIT_BOUND) begin
            fail($sformatf("port %0d: the flit that left its elastic buffer in cycle %0d at the earliest reached the lookup of cycle %0d, %0d cycles, over the bound of %0d",
                           port, left, check, latency, COMMIT_BOUND));
          end
          commit_open[port].delete(index);
          return;
        end
      end
    end
  endfunction

  // Flits as each port receives them. The edge after a flit is the one at
  // which it is written into the elastic buffer.
  for (genvar port = 0; port < 8; port++) begin : commit_arrivals
    int alive = 0;

    always @(posedge clk_rx[port]) begin
      alive = rst_rx_n[port] ? alive + 1 : 0;
      if (write_due[port]) begin
        written_ps[port].push_back(time_ps());
        if (written_ps[port].size() > CHAIN_FLITS) begin
          void'(written_ps[port].pop_front());
        end
        if (commit_open[port].size() != 0 && commit_open[port][commit_open[port].size() - 1].written_ps < 0) begin
          commit_open[port][commit_open[port].size() - 1].written_ps = time_ps();
        end
      end
      write_due[port] = 0;

      // Flits in the buffer and those that arrive up to the second edge after
      // rst_rx may be lost, so the chain and the cases are dropped.
      if (alive <= 2 || !rst_link_n) begin
        written_ps[port].delete();
        commit_open[port].delete();
      end else if (phy_rx_valid[port] && flit_kind(phy_rx_data[port]) != FLIT_SKIP) begin
        write_due[port] = 1;
        if (flit_kind(phy_rx_data[port]) != FLIT_INIT && flit_epoch(phy_rx_data[port]) != rx_epoch[port]
            && crc_good(phy_rx_data[port])) begin
          header_commits(port, phy_rx_data[port]);
        end
      end
    end
  end

  // channel input: the flit as sent, or as the injector changes it
  function automatic void inject(int port, logic [191:0] flit, bit fresh, bit continues_install);
    logic [191:0] sent;
    logic [1:0]   kind;
    bit           hit;
    bit           keep;
    int           partner;
    if (far_end_on[port]) begin
      push[port] <= 1'b1;
      push_flit[port] <= far_end_flit(port);
      return;
    end
    sent = flit;
    kind = flit_kind(flit);
    keep = !drop_window[port];
    partner = port ^ 1;
    hit = 0;
    if (inject_count[port] > 0) begin
      case (inject_match[port])
        MATCH_ANY:          hit = 1;
        MATCH_DATA:         hit = kind == FLIT_DATA;
        MATCH_NEW_DATA:     hit = kind == FLIT_DATA && fresh;
        MATCH_IDLE:         hit = kind == FLIT_IDLE;
        MATCH_NAK:          hit = (kind == FLIT_DATA || kind == FLIT_IDLE) && nak_open[port];
        MATCH_CONTINUATION: hit = continues_install;
        MATCH_REPLAY_START: hit = kind == FLIT_DATA && echo_turned[port];
        MATCH_INSTALL_END:  hit = kind == FLIT_DATA && fresh && install_ended[port];
        default:            hit = 0;
      endcase
      if (hit && inject_after[port] > 0) begin
        inject_after[port]--;
        hit = 0;
      end
    end
    if (hit) begin
      inject_count[port]--;
      injected[port]++;
      case (inject_action[port])
        ACT_CORRUPT: begin
          sent = flit ^ (192'd1 << inject_bit[port]);
          count[partner][REG_RX_CRC_ERRORS]++;
          if (inject_match[port] == MATCH_REPLAY_START) begin
            case_replay_corrupted++;
            second_nak_deadline[partner] = cycle + 400;
          end
          if (inject_match[port] == MATCH_CONTINUATION) begin
            case_continuation++;
          end
        end
        ACT_DROP: keep = 0;
        ACT_REPLACE: begin
          sent = inject_flit[port];
          if (flit_kind(sent) == FLIT_INIT) begin
            restart_cause[partner] = 1;
            restart_link(port / 2);
          end
        end
        default: ;
      endcase
    end

    // a header that reaches the partner commits the sender's installs up to its epoch
    if (keep && sent == flit && crc_good(flit) && (kind == FLIT_DATA || kind == FLIT_IDLE) && tx_state[port] == STATE_ACTIVE) begin
      while (epoch_delivered[partner] != flit_epoch(flit)) begin
        epoch_delivered[partner] = epoch_delivered[partner] + 4'd1;
        outstanding[partner][epoch_delivered[partner]] = 1'b0;
        commit_install(partner, epoch_delivered[partner]);
      end
    end
    push[port] <= keep;
    push_flit[port] <= sent;
  endfunction

  // Sends queued flits, else init confirms or idles. A port restarted by a
  // request sees the far end only through a confirm.
  function automatic logic [191:0] far_end_flit(int port);
    if (far_end_queue[port].size() != 0) begin
      return far_end_queue[port].pop_front();
    end
    if (far_end_init[port]) begin
      return init_flit(INIT_CONF);
    end
    return make_flit(make_header(FLIT_IDLE, far_end_seq[port], 8'hFF, 4'd0, 1'b0, 1'b0), 136'd0);
  endfunction

  // cut link words into data flits of the far end, the last one padded with zeros
  task automatic far_end_send(int port, logic [7:0] bytes [$]);
    logic [135:0] payload;
    int           used;
    while (bytes.size() != 0) begin
      payload = '0;
      used = 0;
      while (used < PAYLOAD_BYTES && bytes.size() != 0) begin
        payload[135 - 8 * used -: 8] = bytes.pop_front();
        used++;
      end
      far_end_queue[port].push_back(make_flit(make_header(FLIT_DATA, far_end_seq[port], 8'hFF, 4'd0, 1'b0, 1'b0), payload));
      far_end_seq[port]++;
    end
  endtask

  function automatic void append_word(ref logic [7:0] bytes [$], input logic [207:0] data, input int length);
    for (int index = 0; index < length; index++) begin
      bytes.push_back(data[207 - 8 * index -: 8]);
    end
  endfunction

  // APB master, sampling at the falling edge of pclk
  function automatic logic [11:0] port_address(int port, int index);
    return {4'(port), 6'(index), 2'b00};
  endfunction

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit error, output bit ended);
    int waited;
    waited = 0;
    ended = 0;
    error = 0;
    rdata = '0;
    @(posedge pclk);
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= write;
    apb_paddr <= address;
    apb_pwdata <= wdata;
    @(posedge pclk);
    apb_penable <= 1'b1;
    forever begin
      @(negedge pclk);
      if (!presetn) begin
        break;
      end
      if (apb_pready) begin
        ended = 1;
        rdata = apb_prdata;
        error = apb_pslverr;
        break;
      end
      waited++;
      if (waited > 200) begin
        fail($sformatf("APB access to %h did not end in 200 pclk cycles", address));
        break;
      end
    end
    @(posedge pclk);
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  task automatic apb_write(logic [11:0] address, logic [31:0] wdata);
    logic [31:0] rdata;
    bit          error;
    bit          ended;
    apb_access(1, address, wdata, rdata, error, ended);
    if (!ended || error) begin
      fail($sformatf("APB write of %h to %h ended %0d with PSLVERR %0d", wdata, address, ended, error));
    end
  endtask

  task automatic apb_read(logic [11:0] address, output logic [31:0] rdata);
    bit error;
    bit ended;
    apb_access(0, address, '0, rdata, error, ended);
    if (!ended || error) begin
      fail($sformatf("APB read of %h ended %0d with PSLVERR %0d", address, ended, error));
    end
  endtask

  task automatic apb_expect(logic [11:0] address, logic [31:0] value);
    logic [31:0] rdata;
    apb_read(address, rdata);
    if (rdata !== value) begin
      fail($sformatf("APB read of %h gave %h, not %h", address, rdata, value));
    end
  endtask

  // apb_pready stays low while presetn is asserted
  bit presetn_seen = 0;
  always @(negedge pclk) begin
    if (!presetn && presetn_seen && apb_pready) begin
      fail("apb_pready is high during presetn");
    end
    presetn_seen <= !presetn;
  end

  // waiting
  task automatic wait_cycles(int cycles);
    repeat (cycles) @(posedge clk_link);
  endtask

  function automatic bit links_active();
    for (int port = 0; port < 8; port++) begin
      if (tx_state[port] != STATE_ACTIVE || unsettled[port / 2]) begin
        return 0;
      end
    end
    return 1;
  endfunction

  task automatic wait_links_active(int limit);
    int waited;
    waited = 0;
    while (!links_active() && waited < limit) begin
      @(posedge clk_link);
      waited++;
    end
    if (!links_active()) begin
      fail($sformatf("the links were not active %0d cycles after their restart", limit));
    end else begin
      note($sformatf("all links active after %0d cycles", waited));
    end
  endtask

  function automatic bit directions_drained();
    for (int port = 0; port < 8; port++) begin
      if (tx_pending[port].size() != 0 || net_tx_valid[port]) begin
        return 0;
      end
      foreach (expected[port][index]) begin
        if (expected[port][index].generation >= link_generation[port / 2]) begin
          return 0;
        end
      end
    end
    return 1;
  endfunction

  task automatic drain(int limit);
    int waited;
    for (int port = 0; port < 8; port++) begin
      load_pct[port] = 0;
      single_offer[port] = 0;
      sink_hold[port] = 0;
      sink_stall_pct[port] = 0;
      channel_hold[port] = 0;
      drop_window[port] = 0;
    end
    waited = 0;
    while (!directions_drained() && waited < limit) begin
      @(posedge clk_link);
      waited++;
    end
    if (!directions_drained()) begin
      for (int port = 0; port < 8; port++) begin
        if (expected[port].size() != 0 || tx_pending[port].size() != 0) begin
          fail($sformatf("port %0d: %0d words not delivered, %0d not sent, %0d cycles after the traffic stopped",
                         port, expected[port].size(), tx_pending[port].size(), limit));
        end
      end
    end else begin
      note($sformatf("all words delivered %0d cycles after the traffic stopped", waited));
    end

    // the far end commits every install that it accepted, and its headers say so
    waited = 0;
    while (!installs_committed() && waited < COMMIT_CYCLES) begin
      @(posedge clk_link);
      waited++;
    end
    for (int port = 0; port < 8; port++) begin
      if (pending_install[port].size() != 0 && !unsettled[port / 2]) begin
        fail($sformatf("port %0d: %0d installs delivered but not committed by port %0d after %0d cycles, the first with epoch %0d",
                       port, pending_install[port].size(), port ^ 1, COMMIT_CYCLES, pending_install[port][0].epoch));
      end
    end
  endtask

  function automatic bit installs_committed();
    for (int port = 0; port < 8; port++) begin
      if (pending_install[port].size() != 0 && !unsettled[port / 2]) begin
        return 0;
      end
    end
    return 1;
  endfunction

  task automatic traffic(int load, int pool);
    for (int port = 0; port < 8; port++) begin
      load_pct[port] = load;
      pool_mode[port] = pool;
    end
  endtask

  // resets
  // The APB side sees the release of rst_link_n through a synchronizer, so an
  // access that starts within four pclk cycles of it may still end with PSLVERR.
  real link_release_ns = -1.0e9;
  localparam real LINK_RELEASE_WINDOW_NS = 40.0;
  localparam real CUT_STEP_NS = 2.5;
  localparam real CUT_SPAN_NS = 60.0;

  task automatic release_resets(bit shortest);
    int rx_ps;
    int apb_ps;
    int link_ps;
    rx_ps = shortest ? 10000 : 30000 + random_below(20000);
    apb_ps = shortest ? 20000 : 30000 + random_below(20000);
    link_ps = shortest ? 40000 : 60000 + random_below(20000);
    fork
      begin
        #(real'(rx_ps) / 1000.0);
        for (int port = 0; port < 8; port++) begin
          rst_rx_n[port] = 1'b1;
        end
      end
      begin
        #(real'(apb_ps) / 1000.0);
        presetn = 1'b1;
      end
      begin
        #(real'(link_ps) / 1000.0);
        rst_link_n = 1'b1;
        link_release_ns = $realtime;
      end
    join
  endtask

  task automatic assert_all_resets();
    link_reset_seen = 1;
    rst_link_n = 1'b0;
    presetn = 1'b0;
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
    for (int port = 0; port < 8; port++) begin
      rst_rx_n[port] = 1'b0;
    end
    for (int link = 0; link < 4; link++) begin
      restart_link(link);
    end
  endtask

  task automatic pulse_link_reset(int length_ps);
    link_reset_seen = 1;
    rst_link_n = 1'b0;
    for (int link = 0; link < 4; link++) begin
      restart_link(link);
    end
    #(real'(length_ps) / 1000.0);
    rst_link_n = 1'b1;
    link_release_ns = $realtime;
  endtask


  task automatic apb_after_link_reset(bit write, logic [11:0] address, logic [31:0] wdata,
                                      output logic [31:0] rdata);
    bit  error;
    bit  ended;
    real start_ns;
    start_ns = $realtime;
    apb_access(write, address, wdata, rdata, error, ended);
    if (ended && error) begin
      if (start_ns - link_release_ns > LINK_RELEASE_WINDOW_NS) begin
        fail($sformatf("an APB access %0.1f ns after the release of rst_link_n ended with PSLVERR", start_ns - link_release_ns));
      end
      note($sformatf("APB access %0.1f ns after the release of rst_link_n ended with PSLVERR, retried", start_ns - link_release_ns));
      apb_access(write, address, wdata, rdata, error, ended);
    end
    if (!ended || error) begin
      fail($sformatf("APB access to %h after rst_link_n ended %0d with PSLVERR %0d", address, ended, error));
    end
  endtask

  task automatic apb_expect_after_link_reset(logic [11:0] address, logic [31:0] value);
    logic [31:0] rdata;
    apb_after_link_reset(0, address, '0, rdata);
    if (rdata !== value) begin
      fail($sformatf("APB read of %h gave %h, not %h", address, rdata, value));
    end
  endtask

  task automatic bring_up(bit shortest);
    link_reset_seen = 1;
    clocks_go = 1;
    release_resets(shortest);
    wait_links_active(3000);
  endtask

  // Counters are read on one link a run, chosen by the seed, because an APB read costs about 70 cycles.
  int checked_port = 0;

  // counters: the register against the bench's count, which must lie between two snapshots
  task automatic clear_counters(int port);
    count_cleared_early[port] = count[port];
    skips_cleared_early[port] = skips_certain[port];
    apb_write(port_address(port, REG_CTRL), plain_only[port] ? 32'h4 : 32'h5);
    count_cleared_late[port] = count[port];
    skips_cleared_late[port] = skips_offered[port];
  endtask

  // RX_SKIPS_DELETED lies between the skips that had to go and all skips offered
  task automatic check_skips(int port);
    logic [31:0] value;
    longint      low;
    longint      high;
    low = skips_certain[port] - skips_cleared_late[port];
    apb_read(port_address(port, REG_RX_SKIPS_DELETED), value);
    high = skips_offered[port] - skips_cleared_early[port];
    note($sformatf("port %0d deleted %0d skip flits, %0d to %0d expected", port, value, low, high));
    if (longint'(value) < low || longint'(value) > high) begin
      fail($sformatf("port %0d RX_SKIPS_DELETED reads %0d; the bench counted %0d to %0d", port, value, low, high));
    end
  endtask

  task automatic check_counter(int port, int index, string name);
    logic [31:0] value;
    longint      low;
    longint      high;
    low = count[port][index] - count_cleared_late[port][index];
    apb_read(port_address(port, index), value);
    high = count[port][index] - count_cleared_early[port][index];
    if (longint'(value) < low || longint'(value) > high) begin
      fail($sformatf("port %0d %s reads %0d; the bench counted %0d to %0d", port, name, value, low, high));
    end
  endtask

  task automatic check_counters(int port, int exact);
    logic [31:0] lookups;
    logic [31:0] wins;
    logic [31:0] value;
    check_counter(port, REG_TX_WORDS, "TX_WORDS");
    check_counter(port, REG_TX_COMPRESSED, "TX_COMPRESSED");
    check_counter(port, REG_TX_DATA_FLITS, "TX_DATA_FLITS");
    check_counter(port, REG_TX_REPLAYED_FLITS, "TX_REPLAYED_FLITS");
    check_counter(port, REG_TX_NAKS, "TX_NAKS");
    check_counter(port, REG_TX_SKIPS, "TX_SKIPS");
    check_counter(port, REG_RX_WORDS, "RX_WORDS");
    check_counter(port, REG_RX_NAKS, "RX_NAKS");
    if ((exact & EXACT_INSTALLS) != 0) begin
      check_counter(port, REG_TX_INSTALLS, "TX_INSTALLS");
    end
    if ((exact & EXACT_ACCEPTED) != 0) begin
      check_counter(port, REG_RX_ACCEPTED_FLITS, "RX_ACCEPTED_FLITS");
    end
    if ((exact & EXACT_ERRORS) != 0) begin
      check_counter(port, REG_RX_CRC_ERRORS, "RX_CRC_ERRORS");
    end
    apb_read(port_address(port, REG_TX_LOOKUPS), lookups);
    apb_read(port_address(port, REG_TX_LOOKUP_WINS), wins);
    apb_read(port_address(port, REG_TX_COMPRESSED), value);
    if (wins > lookups || value > wins) begin
      fail($sformatf("port %0d counts %0d lookups, %0d wins and %0d compressed words", port, lookups, wins, value));
    end
  endtask

  // Rows are cleared between lookups, so under load the clear can take several hundred cycles.
  task automatic wait_rows_clear(int port, int reads);
    logic [31:0] status;
    int          read;
    read = 0;
    do begin
      apb_read(port_address(port, REG_STATUS), status);
      read++;
    end while (!(status[2] && status[1:0] == 2'd2) && read < reads);
    if (!(status[2] && status[1:0] == 2'd2)) begin
      fail($sformatf("port %0d STATUS still %h after %0d reads, rows not clear or link not active", port, status, reads));
    end
  endtask

  // status once the links are quiet: active, rows clear, no NAK, no waiting
  task automatic check_quiet_status(int port);
    wait_rows_clear(port, 20);
    apb_expect(port_address(port, REG_STATUS), 32'h0000_0006);
  endtask

  // test vectors of the reference model
  logic [191:0] crc_cases [0:63];
  logic [415:0] word_cases [0:95];
  logic [159:0] stream_flits [0:63];
  logic [207:0] stream_words [0:95];

  task automatic self_test();
    logic [191:0] word;
    logic [15:0]  control;
    logic [207:0] data;
    string        problem;
    int           taken;
    word_decoder  stream;
    $readmemh("tests/cases/crc_flits.hex", crc_cases);
    $readmemh("tests/cases/word_forms.hex", word_cases);
    $readmemh("tests/cases/stream_flits.hex", stream_flits);
    $readmemh("tests/cases/stream_words.hex", stream_words);
    $readmemh("tests/cases/frame_pool.hex", frame_pool);
    foreach (crc_cases[index]) begin
      if (!crc_good(crc_cases[index])) begin
        fail($sformatf("bench CRC disagrees with the model on case %0d", index));
      end
    end
    foreach (word_cases[index]) begin
      word = word_cases[index][415:224];
      control = word_cases[index][223:208];
      data = word_cases[index][207:0];
      problem = check_link_word(data, word);
      if (problem != "" || word_kind(data) != (control[15:14] == 1 ? WORD_COMPRESSED : (word[NET_REQUEST_BIT] ? WORD_REQUEST : WORD_RESPONSE))
          || word_install(data) != (control[15:14] == 2)) begin
        fail($sformatf("bench word check disagrees with the model on case %0d: %s", index, problem));
      end
    end
    stream = new();
    taken = 0;
    foreach (stream_flits[index]) begin
      stream.feed(stream_flits[index][159:24]);
      if (stream.error != "" || stream.starts != stream_flits[index][16:0]) begin
        fail($sformatf("bench decoder disagrees with the model on stream flit %0d", index));
      end
      if (stream.done) begin
        problem = check_link_word(stream.word_data, stream_words[taken][207:16]);
        if (problem != "" || stream_words[taken][15:0] == 16'hFFFF) begin
          fail($sformatf("bench decoder disagrees with the model on stream word %0d: %s", taken, problem));
        end
        taken++;
      end
    end
    if (stream_words[taken][15:0] != 16'hFFFF) begin
      fail($sformatf("bench decoder found %0d words in the model's stream, which has more", taken));
    end
    note($sformatf("bench checked against the model: %0d CRC cases, %0d words, %0d stream words",
                   $size(crc_cases), $size(word_cases), taken));
  endtask

  // one injection, armed for the next matching flits of a direction
  task automatic arm(int direction, int action, int match, int flits);
    inject_action[direction] = action;
    inject_match[direction] = match;
    inject_after[direction] = 0;
    inject_bit[direction] = 32 + random_below(136);
    inject_count[direction] = flits;
  endtask

  task automatic wait_injected(int direction, int limit);
    int waited;
    waited = 0;
    while (inject_count[direction] > 0 && waited < limit) begin
      @(posedge clk_link);
      waited++;
    end
    if (inject_count[direction] > 0) begin
      fail($sformatf("no flit from port %0d matched injection %0d in %0d cycles", direction, inject_match[direction], limit));
      inject_count[direction] = 0;
    end
  endtask

  function automatic bit naks_closed();
    for (int port = 0; port < 8; port++) begin
      if (nak_open[port] || replaying[port]) begin
        return 0;
      end
    end
    return 1;
  endfunction

  task automatic wait_naks_closed(int limit);
    int waited;
    waited = 0;
    while (!naks_closed() && waited < limit) begin
      @(posedge clk_link);
      waited++;
    end
    if (!naks_closed()) begin
      fail($sformatf("a NAK was still open %0d cycles later", limit));
    end
  endtask

  // sustained workload: throughput, lookup wins and latency
  task automatic test_workload();
    logic [31:0] lookups;
    logic [31:0] wins;
    longint      lookups_total;
    longint      wins_total;
    real         gbps;
    real         lowest;
    int          window;
    window = 4800;
    bring_up(0);
    clear_counters(checked_port);
    clear_counters(checked_port ^ 1);
    note("sustained traffic on all eight ports, both ways");
    traffic(100, POOL_UNIFORM);
    wait_cycles(400);
    for (int port = 0; port < 8; port++) begin
      sustained[port] = 1;
      window_tx_busy[port] = 0;
      window_rx_start[port] = channel_busy[port];
    end
    window_start_ns = $realtime;
    window_start_cycle = cycle;
    window_on = 1;
    wait_cycles(window);
    window_on = 0;
    window_end_ns = $realtime;
    window_end_cycle = cycle;
    for (int port = 0; port < 8; port++) begin
      window_rx_end[port] = channel_busy[port];
      sustained[port] = 0;
    end
    drain(2000);

    // throughput at the PHY pins, both directions
    lowest = 1.0e9;
    for (int port = 0; port < 8; port++) begin
      gbps = 192.0 * real'(window_tx_busy[port]) / (real'(window_end_cycle - window_start_cycle) * period_ns);
      if (gbps < lowest) lowest = gbps;
      gbps = 192.0 * real'(window_rx_end[port] - window_rx_start[port]) / (window_end_ns - window_start_ns);
      if (gbps < lowest) lowest = gbps;
    end

    // lookup wins over all ports
    lookups_total = 0;
    wins_total = 0;
    for (int port = 0; port < 8; port++) begin
      apb_read(port_address(port, REG_TX_LOOKUPS), lookups);
      apb_read(port_address(port, REG_TX_LOOKUP_WINS), wins);
      lookups_total += lookups;
      wins_total += wins;
    end
    $display("FIGURE link_gbps %0.3f", lowest);
    $display("FIGURE lookup_win_pct %0.2f", lookups_total == 0 ? 0.0 : 100.0 * real'(wins_total) / real'(lookups_total));
    note($sformatf("compressed %0d of %0d words, %0d installs", total(REG_TX_COMPRESSED), total(REG_TX_WORDS), total(REG_TX_INSTALLS)));
    if (total(REG_TX_COMPRESSED) == 0 || total(REG_TX_INSTALLS) == 0) begin
      fail("the workload gave no compressed word or no install");
    end
    note($sformatf("ready bound checked in %0d cycles with a word waiting", total_bound_checks()));
    if (total_bound_checks() == 0) begin
      fail("no cycle with ready low under sustained load, so the ready bound was not checked");
    end
    note($sformatf("R8: %0d words over three flits, %0d skip flits inside a word", case_three_flit, case_skip_in_word));
    if (case_three_flit == 0 || case_skip_in_word == 0) begin
      fail("the workload sent no three-flit word or no skip flit inside a word");
    end
    for (int pick = 0; pick < 2; pick++) begin
      check_counters(checked_port ^ pick, EXACT_ALL);
      check_counter(checked_port ^ pick, REG_RX_QUEUE_REFUSALS, "RX_QUEUE_REFUSALS");
      check_quiet_status(checked_port ^ pick);
    end

    // every receiver saw an unbroken stream, so each skip flit in it was deleted
    for (int port = 0; port < 8; port++) begin
      check_skips(port);
    end
    if (total_certain_skips() == 0) begin
      fail("no skip flit reached a receiver in an unbroken stream");
    end
  endtask

  // Each port installs a fresh frame in a set of its own bank and then offers
  // that frame in every cycle, so no other port contends for its lookups and
  // the first compressed one follows the commit as closely as ready allows.
  task automatic commit_probe();
    logic [39:0] frame;
    bit          short;
    note("commit to lookup: every port installs frames in its own bank and offers each again in every cycle");
    commit_expected = 1;
    commit_watch = 1;
    for (int round = 0; round < COMMIT_ROUNDS; round++) begin
      for (int port = 0; port < 8; port++) begin
        frame = fresh_frame(port + 8 * random_below(8));
        for (int word = 0; word < COMMIT_REPEATS; word++) begin
          queue_word(port, frame, OUTCOME_ANY);
        end
      end
      for (int port = 0; port < 8; port++) begin
        wait_sent(port, 400);
      end
      short = 0;
      for (int port = 0; port < 8; port++) begin
        short = short || commit_measured[port] < COMMIT_CASES;
      end
      if (!short) begin
        break;
      end
    end
    wait_cycles(40);
    commit_watch = 0;
    for (int port = 0; port < 8; port++) begin
      commit_unresolved[port] += commit_open[port].size();
      commit_open[port].delete();
    end
  endtask

  function automatic longint total_certain_skips();
    longint sum;
    sum = 0;
    for (int port = 0; port < 8; port++) begin
      sum += skips_certain[port] - skips_cleared_late[port];
    end
    return sum;
  endfunction

  function automatic longint total_bound_checks();
    longint sum;
    sum = 0;
    for (int port = 0; port < 8; port++) begin
      sum += bound_checks[port];
    end
    return sum;
  endfunction

  function automatic longint total(int index);
    longint sum;
    sum = 0;
    for (int port = 0; port < 8; port++) begin
      sum += count[port][index];
    end
    return sum;
  endfunction

  // CRC errors, drops and the NAK cases
  task automatic test_errors();
    int direction;
    int partner;
    bring_up(0);
    clear_counters(checked_port);
    clear_counters(checked_port ^ 1);

    // one error at a time, so that every counter is exact
    traffic(60, POOL_UNIFORM);
    wait_cycles(200);
    for (direction = 0; direction < 8; direction++) begin
      partner = direction ^ 1;
      note($sformatf("CRC error on a data flit from port %0d, then on the NAK-carrying flit back", direction));
      arm(direction, ACT_CORRUPT, MATCH_NEW_DATA, 1);
      wait_injected(direction, 500);
      arm(partner, ACT_CORRUPT, MATCH_NAK, 1);
      wait_injected(partner, 500);
      wait_naks_closed(1000);
      wait_cycles(60);
      note($sformatf("CRC error on an idle flit from port %0d", direction));
      arm(direction, ACT_CORRUPT, MATCH_IDLE, 1);
      wait_injected(direction, 500);
      wait_naks_closed(1000);
      wait_cycles(60);
    end
    drain(2000);
    check_counters(checked_port, EXACT_ACCEPTED | EXACT_ERRORS);
    check_counters(checked_port ^ 1, EXACT_ACCEPTED | EXACT_ERRORS);

    // second review, case 1: the expected flit reaches a waiting receiver
    for (direction = 0; direction < 8; direction += 3) begin
      note($sformatf("corrupted idle flit from port %0d followed by the expected data flit", direction));
      arm(direction, ACT_CORRUPT, MATCH_IDLE, 1);
      wait_injected(direction, 100);
      wait_cycles(2);
      single_offer[direction] = 1;
      wait_naks_closed(1000);
      wait_cycles(40);
    end
    if (case_expected_while_waiting == 0) begin
      fail("no data flit reached a waiting receiver, so review case 1 was not tried");
    end

    // second review, case 2: the first replayed flit is corrupted again
    traffic(80, POOL_UNIFORM);
    wait_cycles(100);
    for (direction = 1; direction < 8; direction += 2) begin
      note($sformatf("first replayed flit from port %0d corrupted again", direction));
      arm(direction, ACT_CORRUPT, MATCH_NEW_DATA, 1);
      wait_injected(direction, 300);
      arm(direction, ACT_CORRUPT, MATCH_REPLAY_START, 1);
      wait_injected(direction, 500);
      wait_naks_closed(1500);
      wait_cycles(40);
    end

    // R3: both directions NAK at once, and the NAK-carrying flits are lost
    for (int link = 0; link < 4; link++) begin
      note($sformatf("R3: errors both ways on link %0d, NAK-carrying flits corrupted", link));
      arm(2 * link, ACT_CORRUPT, MATCH_DATA, 1);
      arm(2 * link + 1, ACT_CORRUPT, MATCH_DATA, 1);
      wait_injected(2 * link, 300);
      wait_injected(2 * link + 1, 300);
      arm(2 * link, ACT_CORRUPT, MATCH_NAK, 3);
      arm(2 * link + 1, ACT_CORRUPT, MATCH_NAK, 3);
      wait_injected(2 * link, 500);
      wait_injected(2 * link + 1, 500);
      wait_naks_closed(2000);
    end

    // R7 in each direction: the rewind must void the install of the partly received word
    for (int port = 0; port < 8; port++) begin
      pool_mode[port] = POOL_FRESH;
      load_pct[port] = 100;
    end
    wait_cycles(200);
    for (direction = 0; direction < 8; direction++) begin
      note($sformatf("R7: corrupting a flit that continues an install word from port %0d", direction));
      arm(direction, ACT_CORRUPT, MATCH_CONTINUATION, 1);
      wait_injected(direction, 600);
      wait_naks_closed(2000);
      wait_cycles(80);
    end
    for (int port = 1; port < 8; port += 2) begin
      pool_mode[port] = POOL_UNIFORM;
    end

    // R2, R7 and case 4: errors while installs are in flight and just after a commit
    for (int round = 0; round < 12; round++) begin
      direction = 2 * random_below(4);
      partner = direction ^ 1;
      case (round % 3)
        0: begin
          note($sformatf("R7: corrupting a flit that continues an install word from port %0d", direction));
          arm(direction, ACT_CORRUPT, MATCH_CONTINUATION, 1);
          wait_injected(direction, 600);
        end
        1: begin
          note($sformatf("R2: corrupting the flit after port %0d committed an install of port %0d", partner, direction));
          wait_epoch_change(partner, 600);
          arm(direction, ACT_CORRUPT, MATCH_DATA, 1);
          wait_injected(direction, 100);
          case_after_commit++;
        end
        default: begin
          note($sformatf("case 4: NAK toward port %0d while its installs are in the pipeline", direction));
          arm(direction, ACT_DROP, MATCH_NEW_DATA, 1);
          wait_injected(direction, 100);
          case_install_then_nak++;
        end
      endcase
      wait_naks_closed(2000);
      wait_cycles(80);
    end

    // R8: errors and drops under sustained load, every word within the bound
    note("R8: sustained load with errors and drops on every direction");
    traffic(100, POOL_UNIFORM);
    for (int round = 0; round < 24; round++) begin
      direction = random_below(8);
      arm(direction, random_below(3) == 0 ? ACT_DROP : ACT_CORRUPT, MATCH_ANY, 1 + random_below(2));
      wait_cycles(60 + random_below(120));
    end
    drain(3000);
    if (case_replay_corrupted == 0 || case_second_nak != case_replay_corrupted) begin
      fail($sformatf("review case 2: %0d replays corrupted, %0d new NAKs", case_replay_corrupted, case_second_nak));
    end
    note($sformatf("cases: %0d expected flits while waiting, %0d corrupted replays, %0d continuations, %0d after commits",
                   case_expected_while_waiting, case_replay_corrupted, case_continuation, case_after_commit));
  endtask

  task automatic wait_epoch_change(int port, int limit);
    logic [3:0] epoch;
    int         waited;
    epoch = header_epoch[port];
    waited = 0;
    while (header_epoch[port] == epoch && waited < limit) begin
      @(posedge clk_link);
      waited++;
    end
    if (header_epoch[port] == epoch) begin
      fail($sformatf("port %0d committed no epoch in %0d cycles", port, limit));
    end
  endtask

  // receive queues full on both ends of a link
  task automatic test_queues();
    logic [31:0] value;
    logic [31:0] naks;
    bring_up(0);
    clear_counters(checked_port);
    clear_counters(checked_port ^ 1);
    traffic(100, POOL_UNIFORM);
    wait_cycles(200);
    for (int link = 0; link < 4; link++) begin
      note($sformatf("R3, R5: both receive queues of link %0d held full", link));
      sink_hold[2 * link] = 1;
      sink_hold[2 * link + 1] = 1;
      wait_cycles(500 + random_below(200));
      sink_hold[2 * link] = 0;
      sink_hold[2 * link + 1] = 0;
      wait_cycles(300);
    end
    note("random stalls at every sink");
    for (int port = 0; port < 8; port++) begin
      sink_stall_pct[port] = 20 + 15 * (port % 4);
    end
    wait_cycles(1500);

    // Sinks that take about one word in twenty keep each queue full, so the
    // oldest word sits in every queue slot in turn while the next one is due.
    note("sinks stalled in 19 cycles of 20");
    for (int port = 0; port < 8; port++) begin
      sink_stall_pct[port] = 95;
    end
    wait_cycles(2000);
    drain(4000);
    check_counters(checked_port, EXACT_ACCEPTED | EXACT_ERRORS);
    check_counters(checked_port ^ 1, EXACT_ACCEPTED | EXACT_ERRORS);

    // no flit was corrupted or lost, so every NAK was a refusal
    for (int port = 0; port < 8; port++) begin
      apb_read(port_address(port, REG_RX_QUEUE_REFUSALS), value);
      apb_read(port_address(port, REG_RX_NAKS), naks);
      note($sformatf("port %0d refused %0d flits and started %0d NAKs", port, value, naks));
      if (value == 0) begin
        fail($sformatf("port %0d refused no flit with its queue full", port));
      end
      if (value != naks) begin
        fail($sformatf("port %0d counts %0d refusals and %0d NAKs, although no flit was corrupted or lost", port, value, naks));
      end
    end
  endtask

  // dictionary: install limit, entry reuse, compression off, CRC error by register
  task automatic test_dictionary();
    logic [31:0] lookups_early;
    logic [31:0] lookups_late;
    int          compressed;
    bring_up(0);
    traffic(100, POOL_UNIFORM);

    // R1: port 2 installs with no header coming back, so nothing commits
    note("R1: port 2 installs new frames while port 3's flits to it are dropped");
    pool_mode[2] = POOL_FRESH;
    wait_rows_clear(2, 40);
    wait_cycles(100);
    drop_window[3] = 1;
    wait_cycles(400);
    drop_window[3] = 0;
    note($sformatf("port 2 had at most %0d installs outstanding", outstanding_peak[2]));
    if (outstanding_peak[2] < INSTALL_LIMIT) begin
      fail($sformatf("port 2 reached only %0d outstanding installs, so R1's limit was not tried", outstanding_peak[2]));
    end
    pool_mode[2] = POOL_UNIFORM;

    // R6: few frames in two sets, so compressed words and installs share entries
    note("R6: ports 4 to 7 reuse entries of two sets");
    for (int port = 4; port < 8; port++) begin
      pool_mode[port] = POOL_HOT;
      hot_set[port][0] = random_below(64);
      hot_set[port][1] = (hot_set[port][0] + 8 * (1 + random_below(7))) % 64;
    end
    wait_cycles(1500);
    note($sformatf("R6: %0d installs to an entry that a recent compressed word used", case_reuse_entry));
    if (case_reuse_entry == 0) begin
      fail("no install reused the entry of a recent compressed word");
    end

    // compression off on port 0: no lookup, no compressed word, no install
    note("compression disabled on port 0");
    apb_write(port_address(0, REG_CTRL), 32'h0);
    plain_only[0] = 1;
    wait_cycles(20);
    apb_read(port_address(0, REG_TX_LOOKUPS), lookups_early);
    wait_cycles(400);
    apb_read(port_address(0, REG_TX_LOOKUPS), lookups_late);
    if (lookups_early != lookups_late) begin
      fail($sformatf("port 0 issued %0d lookups with compression disabled", lookups_late - lookups_early));
    end
    apb_expect(port_address(0, REG_CTRL), 32'h0);
    plain_only[0] = 0;
    apb_write(port_address(0, REG_CTRL), 32'h1);
    compressed = int'(count[0][REG_TX_COMPRESSED]);
    wait_cycles(600);
    if (count[0][REG_TX_COMPRESSED] == compressed) begin
      fail("port 0 compressed nothing after compression was enabled again");
    end

    // CRC error asked for by the register
    note("CTRL.inject_crc_error on port 5");
    crc_register_pending[5] = 1;
    apb_write(port_address(5, REG_CTRL), 32'h3);
    wait_cycles(100);
    if (crc_register_seen[5] != 1) begin
      fail($sformatf("port 5 sent %0d flits with bit 0 of the CRC inverted, not 1", crc_register_seen[5]));
    end
    crc_register_pending[5] = 0;
    apb_expect(port_address(5, REG_CTRL), 32'h1);
    drain(3000);
    receive_gaps(400);

    // port 0 alone on a quiet band
    directed_port(0);
  endtask

  // Holds each channel for single clk_rx cycles while the request words carry
  // fresh frames, so that receivers see cycles without a flit inside install
  // words. Each install must still commit when the flit in which its word ends
  // is accepted, which the drain checks through the far end's headers.
  task automatic receive_gaps(int cycles);
    int held;
    note($sformatf("gaps in every receive stream for %0d cycles while installs are in flight", cycles));
    traffic(100, POOL_FRESH);
    held = 0;
    for (int direction = 0; direction < 8; direction++) begin
      trim_idles[direction] = 1;
    end
    for (int step = 0; step < cycles; step++) begin
      @(posedge clk_link);
      for (int direction = 0; direction < 8; direction++) begin
        channel_hold[direction] = random_below(6) == 0;
        held += int'(channel_hold[direction]);
      end
    end
    for (int direction = 0; direction < 8; direction++) begin
      channel_hold[direction] = 0;
    end
    note($sformatf("channels held in %0d cycles", held));
    drain(3000);

    // the held flits leave again with the idle flits that follow the traffic
    wait_cycles(200);
    for (int direction = 0; direction < 8; direction++) begin
      trim_idles[direction] = 0;
    end
  endtask

  // init exchange with old flits in flight, and R4 by an init request
  task automatic test_init();
    int gap;
    int link;
    bring_up(0);
    traffic(70, POOL_UNIFORM);
    wait_cycles(300);
    for (int round = 0; round < 4; round++) begin
      gap = round == 0 ? 0 : (round == 1 ? 4 : (round == 2 ? 12 : 40));
      link = round % 2;
      note($sformatf("init requests into both ends of link %0d, %0d cycles apart", link, gap));
      inject_flit[2 * link] = init_flit(INIT_REQ);
      inject_flit[2 * link + 1] = init_flit(INIT_REQ);
      arm(2 * link, ACT_REPLACE, MATCH_ANY, 3);
      wait_cycles(gap);
      arm(2 * link + 1, ACT_REPLACE, MATCH_ANY, 3);
      wait_cycles(10);
      wait_links_active(2000);
      wait_cycles(300);
    end

    // R4: installs in port 4's banks that port 5 never received, then a restart
    note("R4: uncommitted installs of port 4 across an init restart");
    pool_mode[4] = POOL_FRESH;
    wait_rows_clear(4, 40);
    record_installs[4] = 1;
    drop_window[4] = 1;
    drop_window[5] = 1;
    wait_cycles(150);
    record_installs[4] = 0;
    drop_window[4] = 0;
    drop_window[5] = 0;
    inject_flit[4] = init_flit(INIT_REQ);
    inject_flit[5] = init_flit(INIT_REQ);
    arm(4, ACT_REPLACE, MATCH_ANY, 3);
    arm(5, ACT_REPLACE, MATCH_ANY, 3);
    wait_cycles(10);
    wait_links_active(2000);
    note($sformatf("port 4 sends again the %0d frames it installed before the restart", recorded_frames[4].size()));
    if (recorded_frames[4].size() == 0) begin
      fail("port 4 installed nothing before the restart");
    end
    pool_mode[4] = POOL_RECORDED;
    wait_cycles(600);
    drain(3000);
  endtask

  // rst_link_n alone, in mid-traffic
  task automatic test_reset_link();
    logic [31:0] rdata;
    bit          error;
    bit          ended;
    bring_up(0);
    traffic(80, POOL_UNIFORM);
    wait_cycles(400);

    // R4: installs of port 2 that port 3 never received
    note("R4: uncommitted installs of port 2 across rst_link_n");
    pool_mode[2] = POOL_FRESH;
    wait_rows_clear(2, 40);
    record_installs[2] = 1;
    drop_window[2] = 1;
    drop_window[3] = 1;
    wait_cycles(150);
    record_installs[2] = 0;

    // turn compression off on ports 0, 3 and 7, which the reset turns on again
    apb_write(port_address(0, REG_CTRL), 32'h0);
    apb_write(port_address(3, REG_CTRL), 32'h0);
    apb_write(port_address(7, REG_CTRL), 32'h0);

    // an access to a port while rst_link_n is asserted ends with PSLVERR
    note("rst_link_n alone for 60 ns in mid-traffic");
    fork
      pulse_link_reset(60000);
      begin
        #10.0;
        apb_access(0, port_address(6, REG_STATUS), '0, rdata, error, ended);
        if (!ended || !error) begin
          fail($sformatf("an APB access during rst_link_n ended %0d with PSLVERR %0d", ended, error));
        end
      end
    join
    drop_window[2] = 0;
    drop_window[3] = 0;

    // an access in the first cycle after the reset
    apb_after_link_reset(0, port_address(3, REG_CTRL), '0, rdata);
    if (rdata != 32'h1) begin
      fail($sformatf("the first APB access after rst_link_n read %h", rdata));
    end
    apb_expect(port_address(0, REG_CTRL), 32'h1);
    apb_expect(port_address(7, REG_CTRL), 32'h1);
    wait_links_active(3000);
    note($sformatf("port 2 sends again the %0d frames it installed before the reset", recorded_frames[2].size()));
    if (recorded_frames[2].size() == 0) begin
      fail("port 2 installed nothing before the reset");
    end
    pool_mode[2] = POOL_RECORDED;
    wait_cycles(600);
    drain(3000);
  endtask

  // rst_rx alone on each port, and around elastic-buffer writes
  task automatic test_reset_rx();
    real offset;
    bring_up(0);
    clear_counters(checked_port);
    clear_counters(checked_port ^ 1);
    traffic(80, POOL_UNIFORM);
    wait_cycles(300);
    for (int port = 0; port < 8; port++) begin
      note($sformatf("rst_rx%0d_n alone for 10 ns in mid-traffic", port));
      rx_reset_pulse(port, 0.0);
      wait_cycles(200);
    end
    for (int step = 0; step < 24; step++) begin
      offset = real'(step) * 0.301;
      rx_reset_pulse(step % 8, offset);
      wait_cycles(160);
    end
    drain(3000);
    check_counters(checked_port, EXACT_ACCEPTED);
    check_counters(checked_port ^ 1, EXACT_ACCEPTED);
  endtask

  // one rst_rx pulse of the minimum length, offset after a data flit reaches the port
  task automatic rx_reset_pulse(int port, real offset_ns);
    int waited;
    waited = 0;
    do begin
      @(posedge clk_rx[port]);
      waited++;
    end while (!(phy_rx_valid[port] && flit_kind(phy_rx_data[port]) == FLIT_DATA) && waited < 1000);
    #(offset_ns);
    rst_rx_n[port] = 1'b0;
    fill_skips[port ^ 1] = 1;
    #10.0;
    rst_rx_n[port] = 1'b1;

    // a flit in the first clk_rx cycle after the reset
    @(posedge clk_rx[port]);
    #0.1;
    if (!phy_rx_valid[port]) begin
      fail($sformatf("the bench offered no flit to port %0d in the first cycle after rst_rx", port));
    end
    fill_skips[port ^ 1] = 0;
  endtask

  // presetn alone, the register map, and resets in each cycle of an APB transfer
  task automatic test_reset_apb();
    logic [31:0] rdata;
    bit          error;
    bit          ended;
    bit          done;
    bring_up(0);
    note("register map");
    apb_expect({4'd8, 6'd0, 2'b00}, TOP_ID);
    apb_expect({4'd8, 6'd1, 2'b00}, 32'h0);
    apb_write({4'd8, 6'd1, 2'b00}, 32'hA5C3_0F96);
    apb_expect({4'd8, 6'd1, 2'b00}, 32'hA5C3_0F96);
    apb_expect({4'd8, 6'd2, 2'b00}, 32'h0);
    apb_expect({4'd8, 6'd63, 2'b11}, 32'h0);
    for (int page = 9; page < 16; page++) begin
      apb_access(0, {4'(page), 6'd0, 2'b00}, '0, rdata, error, ended);
      if (!ended || !error) begin
        fail($sformatf("an access to page %0d ended %0d with PSLVERR %0d", page, ended, error));
      end
    end
    for (int port = 0; port < 8; port++) begin
      apb_expect(port_address(port, REG_CTRL), 32'h1);
      check_quiet_status(port);
      apb_expect(port_address(port, REGISTERS + random_below(64 - REGISTERS)), 32'h0);
    end
    apb_write(port_address(6, REG_CTRL), 32'hFFFF_FFF8);
    apb_expect(port_address(6, REG_CTRL), 32'h0);
    apb_write(port_address(6, REG_CTRL), 32'h1);
    apb_write(port_address(6, REG_TX_WORDS), 32'h1234);
    apb_expect(port_address(6, REG_TX_WORDS), 32'h0);
    apb_write(port_address(6, REG_STATUS), 32'hFF);
    check_quiet_status(6);

    // presetn alone in mid-traffic, with an access in the first cycle after
    traffic(70, POOL_UNIFORM);
    wait_cycles(200);
    note("presetn alone for 20 ns in the middle of an access, with traffic");
    fork
      apb_access(0, port_address(2, REG_TX_WORDS), '0, rdata, error, ended);
      begin
        @(posedge pclk);
        @(posedge pclk);
        #3.0;
        presetn = 1'b0;
        #20.0;
        presetn = 1'b1;
      end
    join
    apb_expect({4'd8, 6'd0, 2'b00}, TOP_ID);

    // presetn in each third of each pclk cycle of a transfer
    note("presetn swept over a transfer, with traffic");
    for (int step = 0; step < 21; step++) begin
      interrupted_access(0, step, 3.333);
    end

    // rst_link_n in each clk_link cycle of the request crossing, then every fourth cycle to the end of the transfer
    drain(3000);
    note("rst_link_n swept over a transfer");
    for (int step = 0; step < 16; step++) begin
      interrupted_access(1, step, period_ns);
    end
    for (int step = 16; step < 72; step += 4) begin
      interrupted_access(1, step, period_ns);
    end
    cut_reads();
    wait_links_active(3000);
    traffic(70, POOL_UNIFORM);
    wait_cycles(400);
    drain(3000);
  endtask

  // Reads of ID, of one port's CTRL and of each page from 9 to 15, with
  // rst_link_n asserted at each step from the rise of PSEL to past the end of
  // an undisturbed read. Each read must end with PSLVERR or with the register's
  // value, and one of pages 9 to 15 always with PSLVERR.
  task automatic cut_reads();
    logic [11:0] address;
    logic [31:0] value;
    logic [31:0] rdata;
    logic [31:0] wrong;
    bit          error;
    bit          ended;
    real         start_ns;
    real         first_ns;
    real         last_ns;
    int          port;
    int          errors;
    int          values;
    int          misses;
    port = random_below(8);
    @(posedge pclk);
    start_ns = $realtime + 10.0;
    apb_access(0, {4'd8, 6'd0, 2'b00}, '0, rdata, error, ended);
    note($sformatf("rst_link_n swept over reads of ID, port %0d CTRL and pages 9 to 15, each undisturbed read %0.1f ns long",
                   port, $realtime - start_ns));
    if ($realtime - start_ns > CUT_SPAN_NS) begin
      fail($sformatf("an undisturbed read took %0.1f ns, beyond the %0.1f ns of the sweep", $realtime - start_ns, CUT_SPAN_NS));
    end
    errors = 0;
    values = 0;
    for (int target = 0; target < 9; target++) begin
      if (target == 0) begin
        address = {4'd8, 6'd0, 2'b00};
        value = TOP_ID;
      end else if (target == 1) begin
        address = port_address(port, REG_CTRL);
        value = 32'h1;
      end else begin
        address = {4'(7 + target), 6'(random_below(64)), 2'b00};
        value = '0;
      end
      misses = 0;
      for (int step = 0; real'(step) * CUT_STEP_NS <= CUT_SPAN_NS; step++) begin
        fork
          apb_access(0, address, '0, rdata, error, ended);
          begin
            @(posedge pclk);
            #(real'(step) * CUT_STEP_NS);
            pulse_link_reset(40000);
          end
        join
        if (ended && error) begin
          errors++;
        end else if (ended && address[11:8] <= 4'd8 && rdata === value) begin
          values++;
        end else if (ended) begin
          if (misses == 0) begin
            first_ns = real'(step) * CUT_STEP_NS;
            wrong = rdata;
          end
          last_ns = real'(step) * CUT_STEP_NS;
          misses++;
        end

        // the next read starts once the APB side has seen the release
        #(LINK_RELEASE_WINDOW_NS + 5.0);
      end
      if (misses != 0) begin
        fail($sformatf("APB read of %h with rst_link_n asserted %0.1f to %0.1f ns after PSEL rose ended %0d times without PSLVERR, the first with %h, %s",
                       address, first_ns, last_ns, misses, wrong, address[11:8] <= 4'd8 ? $sformatf("not %h", value) : "which pages 9 to 15 never give"));
      end
    end
    note($sformatf("cut reads: %0d ended with PSLVERR, %0d with the register's value", errors, values));
    if (errors == 0 || values == 0) begin
      fail("the sweep of rst_link_n gave no read with PSLVERR or none with the register's value, so it missed part of the transfer");
    end
  endtask

  // one access cut by a reset after step times step_ns, then an access in the first cycle after
  task automatic interrupted_access(bit link_reset, int step, real step_ns);
    logic [31:0] rdata;
    logic [31:0] value;
    bit          error;
    bit          ended;
    value = random32();
    fork
      begin
        apb_access(step % 2, step % 3 == 0 ? {4'd8, 6'd1, 2'b00} : port_address(step % 8, REG_CTRL),
                   step % 3 == 0 ? value : 32'h1, rdata, error, ended);
      end
      begin
        @(posedge pclk);
        #(real'(step) * step_ns);
        if (link_reset) begin
          pulse_link_reset(40000);
        end else begin
          presetn = 1'b0;
          apb_psel = 1'b0;
          apb_penable = 1'b0;
          #20.0;
          presetn = 1'b1;
        end
      end
    join
    if (link_reset) begin
      apb_after_link_reset(1, {4'd8, 6'd1, 2'b00}, value ^ 32'hFFFF_FFFF, rdata);
    end else begin
      apb_write({4'd8, 6'd1, 2'b00}, value ^ 32'hFFFF_FFFF);
    end
    apb_expect({4'd8, 6'd1, 2'b00}, value ^ 32'hFFFF_FFFF);
  endtask

  // every reset together at its shortest, from a random start, then again in mid-traffic
  task automatic test_reset_all();
    bring_up(1);
    apb_expect_after_link_reset({4'd8, 6'd0, 2'b00}, TOP_ID);
    for (int round = 0; round < 3; round++) begin
      traffic(80, POOL_UNIFORM);
      for (int step = 0; step < 4; step++) begin
        arm(random_below(8), ACT_CORRUPT, MATCH_ANY, 1);
        wait_cycles(100 + random_below(100));
      end
      note($sformatf("all resets together at their shortest, round %0d", round));
      #(real'(random_below(10000)) / 1000.0);
      assert_all_resets();
      release_resets(1);
      apb_expect_after_link_reset({4'd8, 6'd0, 2'b00}, TOP_ID);
      wait_links_active(3000);
    end
    wait_cycles(300);
    drain(3000);
    for (int port = 0; port < 8; port++) begin
      check_quiet_status(port);
    end

    // the last reset cleared every counter, and no flit was lost since
    note("counters since the last reset");
    for (int port = 0; port < 8; port++) begin
      check_counters(port, EXACT_INSTALLS | EXACT_ACCEPTED);
      check_counter(port, REG_RX_QUEUE_REFUSALS, "RX_QUEUE_REFUSALS");
    end
    repeat_after_reset();
  endtask

  // Outputs of every port in the cycles after the release of rst_link_n, one
  // record a session, compared by repeat_after_reset
  bit           repeat_on = 0;
  int           repeat_pass = 0;
  int           repeat_index = 0;
  logic [191:0] repeat_flit [2][REPEAT_CYCLES][8];
  logic [2:0]   repeat_hand [2][REPEAT_CYCLES][8];
  logic [191:0] repeat_rx [2][REPEAT_CYCLES][8];

  always @(posedge clk_link) begin
    if (!rst_link_n) begin
      repeat_index <= 0;
    end else if (repeat_on && repeat_index < REPEAT_CYCLES) begin
      for (int port = 0; port < 8; port++) begin
        repeat_flit[repeat_pass][repeat_index][port] = phy_tx_data[port];
        repeat_hand[repeat_pass][repeat_index][port] = {net_tx_valid[port], net_tx_ready[port], net_rx_valid[port]};
        repeat_rx[repeat_pass][repeat_index][port] = net_rx_valid[port] ? net_rx_data[port] : '0;
      end
      repeat_index <= repeat_index + 1;
    end
  end

  // Every reset together, twice, each time with the links idle and followed by
  // the same traffic from the same clk_link edge. The resets clear every
  // register, so both sessions must show the same flits and handshakes in every
  // cycle, whatever the first session left in the arbiters and counters.
  task automatic repeat_after_reset();
    longint unsigned traffic_state;
    traffic_state = random_state;
    for (int pass = 0; pass < 2; pass++) begin

      // leave every bank's arbiter after another port in each session
      for (int set_index = 0; set_index < 8; set_index++) begin
        queue_word(2 + 3 * pass, fresh_frame(set_index), OUTCOME_ANY);
      end
      wait_sent(2 + 3 * pass, 200);
      wait_cycles(20);
      note($sformatf("all resets together with the links idle, then the same traffic, session %0d", pass));
      repeat_pass = pass;
      @(posedge clk_link);
      #0.2;
      assert_all_resets();
      random_state = traffic_state;
      traffic(60, POOL_UNIFORM);
      repeat_on = 1;
      release_resets(1);
      wait (repeat_index == REPEAT_CYCLES);
      repeat_on = 0;

      // different traffic between the sessions moves the arbiters on
      random_state = traffic_state ^ 64'h5DEE_CE66_D1CE_4E5B;
      for (int port = 0; port < 8; port++) begin
        pool_mode[port] = POOL_HOT;
        hot_set[port][0] = random_below(64);
        hot_set[port][1] = random_below(64);
      end
      wait_cycles(400);
      drain(3000);
    end
    for (int index = 0; index < REPEAT_CYCLES; index++) begin
      for (int port = 0; port < 8; port++) begin
        if (repeat_flit[0][index][port] != repeat_flit[1][index][port]
            || repeat_hand[0][index][port] != repeat_hand[1][index][port]
            || repeat_rx[0][index][port] != repeat_rx[1][index][port]) begin
          fail($sformatf("port %0d differs between the two sessions %0d cycles after rst_link_n: flit %h, then %h; valid, ready, rx valid %b, then %b",
                         port, index, repeat_flit[0][index][port], repeat_flit[1][index][port],
                         repeat_hand[0][index][port], repeat_hand[1][index][port]));
          return;
        end
      end
    end
    note($sformatf("both sessions agree in all %0d cycles after the reset", REPEAT_CYCLES));
  endtask

  // clk_rx 100 ppm fast on ports 0 to 3 and 100 ppm slow on ports 4 to 7
  task automatic test_ppm();
    logic [31:0] deleted;
    int          window;
    longint      start;
    window = 11000;
    for (int port = 0; port < 8; port++) begin
      rx_ppm[port] = port < 4 ? 100.0 : -100.0;
    end

    // fast: ports 0, 1 see gaps in valid, ports 2, 3 see extra skip flits
    fill_skips[3] = 1;
    fill_skips[2] = 1;

    // slow: the channel into ports 6, 7 drops skip flits, the one into 4, 5 grows
    trim_skips[7] = 1;
    trim_skips[6] = 1;
    bring_up(0);
    clear_counters(checked_port);
    clear_counters(checked_port ^ 1);
    traffic(100, POOL_UNIFORM);
    wait_cycles(400);
    for (int port = 0; port < 8; port++) begin
      sustained[port] = 1;
    end
    note("sustained traffic with clk_rx at +100 and -100 ppm");
    wait_cycles(window);

    // Each port then sends four frames of its own set, which no other port
    // looks up, so nearly every word is compressed and the flit and word
    // counters pass their lower 16 bits. The counters are read all along, so
    // each is also seen just below and just above its carry.
    note("sustained compressed traffic until the counters pass 65,536, read as they count");
    for (int port = 0; port < 8; port++) begin
      recorded_frames[port].delete();
      for (int way = 0; way < 4; way++) begin
        recorded_frames[port].push_back(fresh_frame(port));
      end
      pool_mode[port] = POOL_RECORDED;
    end
    start = cycle;
    for (int round = 0; cycle - start < COUNTER_WINDOW; round++) begin
      for (int port = 0; port < 8; port++) begin
        case (round % 4)
          0, 2: check_counter(port, REG_RX_WORDS, "RX_WORDS");
          1: check_counter(port, REG_RX_ACCEPTED_FLITS, "RX_ACCEPTED_FLITS");
          default: check_counter(port, REG_TX_DATA_FLITS, "TX_DATA_FLITS");
        endcase
      end
    end
    for (int port = 0; port < 8; port++) begin
      sustained[port] = 0;
    end
    drain(3000);
    check_counters(checked_port, EXACT_ALL);
    check_counters(checked_port ^ 1, EXACT_ALL);
    for (int port = 0; port < 8; port++) begin
      note($sformatf("port %0d took %0d words, sent %0d data flits, accepted %0d flits, delivered %0d words", port,
                     count[port][REG_TX_WORDS], count[port][REG_TX_DATA_FLITS],
                     count[port][REG_RX_ACCEPTED_FLITS], count[port][REG_RX_WORDS]));
      if (count[port][REG_RX_ACCEPTED_FLITS] - count_cleared_late[port][REG_RX_ACCEPTED_FLITS] <= 65536) begin
        fail($sformatf("port %0d accepted too few flits to carry into the upper half of its counter", port));
      end
      if (count[port][REG_RX_WORDS] - count_cleared_late[port][REG_RX_WORDS] <= 65536) begin
        fail($sformatf("port %0d delivered too few words to carry into the upper half of its counter", port));
      end
      check_counter(port, REG_TX_WORDS, "TX_WORDS");
      check_counter(port, REG_TX_DATA_FLITS, "TX_DATA_FLITS");
      check_counter(port, REG_RX_ACCEPTED_FLITS, "RX_ACCEPTED_FLITS");
      check_counter(port, REG_RX_WORDS, "RX_WORDS");
    end
    for (int port = 2; port < 4; port++) begin
      apb_read(port_address(port, REG_RX_SKIPS_DELETED), deleted);
      note($sformatf("port %0d: %0d skip flits added by the channel, %0d deleted", port, channel_filled[port ^ 1], deleted));
      if (longint'(deleted) + 8 < channel_filled[port ^ 1]) begin
        fail($sformatf("port %0d deleted %0d skip flits of %0d extra, more than its buffer holds", port, deleted, channel_filled[port ^ 1]));
      end
    end
    for (int port = 6; port < 8; port++) begin
      note($sformatf("port %0d: %0d skip flits taken out by the channel", port, channel_trimmed[port ^ 1]));
    end
  endtask

  // directed words on a quiet link, one port at a time
  function automatic logic [39:0] fresh_frame(int set_index);
    logic [63:0] value;
    value = {random32(), random32()};
    value[5:0] = 6'(set_index);
    return value[39:0];
  endfunction

  task automatic queue_word(int port, logic [39:0] frame, int outcome);
    sent_word_t entry;
    entry.word = random192();
    entry.word[NET_REQUEST_BIT] = 1'b1;
    entry.word[51:12] = frame;
    entry.generation = 0;
    entry.cycle = 0;
    entry.plain = 0;
    entry.outcome = outcome;
    directed[port].push_back(entry);
  endtask

  task automatic wait_sent(int port, int limit);
    int waited;
    waited = 0;
    while ((directed[port].size() != 0 || net_tx_valid[port] || tx_pending[port].size() != 0) && waited < limit) begin
      @(posedge clk_link);
      waited++;
    end
    if (waited >= limit) begin
      fail($sformatf("port %0d did not send its directed words in %0d cycles", port, limit));
    end
  endtask

  // A replay of one flit starts and ends in the same cycle, so count the echo changes.
  task automatic wait_replay_start(int port, longint naks_before, int limit);
    int waited;
    waited = 0;
    while (count[port][REG_TX_NAKS] == naks_before && waited < limit) begin
      @(posedge clk_link);
      waited++;
    end
    if (count[port][REG_TX_NAKS] == naks_before) begin
      fail($sformatf("port %0d started no replay in %0d cycles", port, limit));
    end
  endtask

  // the far end's header covers every install; give the transmitter time to apply it
  task automatic wait_committed(int port, int limit);
    int waited;
    waited = 0;
    while (pending_install[port].size() != 0 && waited < limit) begin
      @(posedge clk_link);
      waited++;
    end
    if (pending_install[port].size() != 0) begin
      fail($sformatf("port %0d still had %0d installs uncommitted after %0d cycles", port, pending_install[port].size(), limit));
    end
    wait_cycles(40);
  endtask

  task automatic directed_port(int port);
    logic [39:0] first [3];
    logic [39:0] burst [INSTALL_LIMIT];
    logic [39:0] latest [8];
    logic [39:0] fresh;
    logic [39:0] rolled [8];
    int          placed;
    longint      naks_before;

    // three installs, then each frame again once committed
    note($sformatf("port %0d: three installs, then the same frames again", port));
    for (int index = 0; index < 3; index++) begin
      first[index] = fresh_frame(index);
      queue_word(port, first[index], OUTCOME_INSTALL);
    end
    wait_sent(port, 200);
    wait_committed(port, 400);
    for (int index = 0; index < 3; index++) begin
      queue_word(port, first[index], OUTCOME_COMPRESSED);
    end
    wait_sent(port, 200);

    // a full pending table of installs over every bank, all pending at once
    note($sformatf("port %0d: %0d installs in a burst, then the same frames again", port, INSTALL_LIMIT));
    for (int index = 0; index < INSTALL_LIMIT; index++) begin
      burst[index] = fresh_frame(8 + index);
      queue_word(port, burst[index], OUTCOME_INSTALL);
    end
    wait_sent(port, 400);
    wait_committed(port, 400);
    for (int index = 0; index < INSTALL_LIMIT; index++) begin
      queue_word(port, burst[index], OUTCOME_COMPRESSED);
      latest[(8 + index) % 8] = burst[index];
    end
    wait_sent(port, 400);

    // Put an install to another row of the bank right ahead of a committed
    // frame. The lookup must read the SRAM row, not the buffer just loaded.
    note($sformatf("port %0d: a committed frame right behind an install to another row of its bank", port));
    placed = 0;
    for (int bank = 0; bank < 8; bank++) begin
      fresh = fresh_frame(32 + bank);
      queue_word(port, fresh, OUTCOME_INSTALL);
      queue_word(port, latest[bank], OUTCOME_COMPRESSED);
      wait_sent(port, 200);
      if (taken_cycle[port] - previous_taken[port] == 1) begin
        placed++;
      end
      wait_cycles(10);
    end
    if (placed < 4) begin
      fail($sformatf("port %0d took only %0d of 8 pairs in consecutive cycles", port, placed));
    end

    // installs rolled back by a NAK must be invalidated, so each frame installs again
    note($sformatf("port %0d: eight installs rolled back by a NAK, then the same frames again", port));
    for (int index = 0; index < 8; index++) begin
      rolled[index] = fresh_frame(40 + index);
      queue_word(port, rolled[index], OUTCOME_ANY);
    end
    arm(port, ACT_CORRUPT, MATCH_NEW_DATA, 1);
    wait_sent(port, 400);
    wait_injected(port, 100);
    wait_naks_closed(1000);
    wait_cycles(60);
    for (int index = 0; index < 8; index++) begin
      queue_word(port, rolled[index], OUTCOME_INSTALL);
    end
    wait_sent(port, 400);
    wait_committed(port, 400);

    // once committed, the installs made again stay in the banks and compress
    for (int index = 0; index < 8; index++) begin
      queue_word(port, rolled[index], OUTCOME_COMPRESSED);
    end
    wait_sent(port, 400);

    // The NAK takes only the last of seven installs, so one invalidate is due,
    // and it finds its bank's write buffer empty. It takes one request slot,
    // so at most one of the committed frames of that bank offered behind the
    // short replay may lose its lookup and go out uncompressed.
    note($sformatf("port %0d: the last of seven installs rolled back, then committed frames of its bank", port));
    for (int index = 0; index < 7; index++) begin
      queue_word(port, fresh_frame(56 + index), OUTCOME_ANY);
    end
    naks_before = count[port][REG_TX_NAKS];
    arm(port, ACT_CORRUPT, MATCH_INSTALL_END, 1);
    inject_after[port] = 6;
    wait_injected(port, 200);
    wait_replay_start(port, naks_before, 200);
    hits_uncompressed[port] = 0;
    for (int index = 0; index < 16; index++) begin
      queue_word(port, latest[(56 + 6) % 8], OUTCOME_HIT);
    end
    wait_sent(port, 400);
    if (rolled_back[port] != 1) begin
      fail($sformatf("port %0d rolled back %0d installs, not only the last of seven", port, rolled_back[port]));
    end else if (hits_uncompressed[port] > 1) begin
      fail($sformatf("port %0d sent %0d of 16 committed frames uncompressed behind a replay that rolled back one install",
                     port, hits_uncompressed[port]));
    end else begin
      note($sformatf("port %0d: %0d of 16 committed frames uncompressed behind the replay", port, hits_uncompressed[port]));
    end
    wait_naks_closed(1000);
    wait_committed(port, 400);
  endtask

  // Two ports on one bank in the same cycles: round robin grants them in turn.
  task automatic test_pairs();
    logic [31:0] lookups [8];
    logic [31:0] wins [8];
    logic [31:0] value;
    for (int port = 0; port < 8; port++) begin
      apb_read(port_address(port, REG_TX_LOOKUPS), lookups[port]);
      apb_read(port_address(port, REG_TX_LOOKUP_WINS), wins[port]);
    end
    note("both ports of each link look up in one bank in the same cycle, eight times");
    for (int round = 0; round < 8; round++) begin
      for (int port = 0; port < 8; port++) begin
        queue_word(port, fresh_frame(48 + 2 * (port / 2)), OUTCOME_ANY);
      end
      for (int port = 0; port < 8; port++) begin
        wait_sent(port, 200);
      end
      for (int link = 0; link < 4; link++) begin
        if (taken_cycle[2 * link] != taken_cycle[2 * link + 1]) begin
          fail($sformatf("ports %0d and %0d took their words in cycles %0d and %0d, not together",
                         2 * link, 2 * link + 1, taken_cycle[2 * link], taken_cycle[2 * link + 1]));
        end
      end
      wait_cycles(12);
    end
    for (int port = 0; port < 8; port++) begin
      apb_read(port_address(port, REG_TX_LOOKUPS), value);
      if (value - lookups[port] != 8) begin
        fail($sformatf("port %0d issued %0d lookups for 8 words", port, value - lookups[port]));
      end
      apb_read(port_address(port, REG_TX_LOOKUP_WINS), value);
      if (value - wins[port] != 4) begin
        fail($sformatf("port %0d won %0d of 8 lookups shared in turn with port %0d, not 4", port, value - wins[port], port ^ 1));
      end
    end
  endtask

  // The bench takes the place of port 1's transmitter and sends port 0 an
  // install followed at once by a compressed word to the same entry. The
  // entry's copy write is still waiting when that word is decompressed, so
  // only the shadow copy holds the new frame.
  task automatic test_shadow();
    logic [39:0]  frame;
    logic [7:0]   index;
    logic [191:0] words [3];
    logic [191:0] delivered;
    logic [207:0] data;
    logic [7:0]   bytes [$];
    sent_word_t   entry;
    int           waited;
    note("bench far end on port 0: installs, each with a compressed word to its entry in consecutive flits");
    restart_cause[0] = 1;
    drop_window[0] = 1;
    far_end_seq[1] = 8'd0;
    for (int count = 0; count < 4; count++) begin
      far_end_queue[1].push_back(init_flit(INIT_REQ));
    end
    far_end_init[1] = 1;
    far_end_on[1] = 1;
    wait_cycles(20);
    waited = 0;
    while (tx_state[0] != STATE_ACTIVE && waited < 1000) begin
      @(posedge clk_link);
      waited++;
    end
    if (tx_state[0] != STATE_ACTIVE) begin
      fail("port 0 did not become active with the bench far end");
    end
    far_end_init[1] = 0;
    note($sformatf("port 0 active with the bench far end after %0d cycles", waited));
    wait_cycles(30);

    // Each group installs at {set, way 1} with the next epoch, then sends two
    // compressed words to it. Three words a group move the word read through the
    // shadow copy to every slot of the receive queue in turn.
    for (int group = 0; group < SHADOW_GROUPS; group++) begin
      frame = fresh_frame(random_below(64));
      index = {frame[5:0], 2'd1};
      for (int word = 0; word < 3; word++) begin
        words[word] = random192();
        words[word][NET_REQUEST_BIT] = 1'b1;
        words[word][51:12] = frame;
        entry.word = words[word];
        entry.generation = link_generation[0];
        entry.cycle = cycle;
        entry.plain = 0;
        entry.outcome = OUTCOME_ANY;
        expected[1].push_back(entry);
      end
      bytes.delete();
      append_word(bytes, {2'd2, 1'b1, 1'b0, 4'(group + 1), index, words[0]}, WORD_FULL_BYTES);
      append_word(bytes, {2'd3, 1'b0, 1'b0, 4'd0, 8'd0, words[1][191:52], index, words[1][11:0], 32'd0}, WORD_SHORT_BYTES);
      far_end_send(1, bytes);

      // the same entry again once the copy write is done
      wait_cycles(40);
      bytes.delete();
      append_word(bytes, {2'd3, 1'b0, 1'b0, 4'd0, 8'd0, words[2][191:52], index, words[2][11:0], 32'd0}, WORD_SHORT_BYTES);
      far_end_send(1, bytes);
      wait_cycles(20);
    end
    waited = 0;
    while (words_due(1) != 0 && waited < 300) begin
      @(posedge clk_link);
      waited++;
    end
    if (words_due(1) != 0) begin
      fail($sformatf("port 0 delivered only %0d of the far end's %0d words", 3 * SHADOW_GROUPS - words_due(1), 3 * SHADOW_GROUPS));
    end else begin
      note($sformatf("port 0 delivered the far end's %0d words", 3 * SHADOW_GROUPS));
    end
    shadow_rounds();
  endtask

  // a far end's request word of a frame, due at port 0's network side
  function automatic logic [191:0] far_end_word(logic [39:0] frame);
    sent_word_t entry;
    entry.word = random192();
    entry.word[NET_REQUEST_BIT] = 1'b1;
    entry.word[51:12] = frame;
    entry.generation = link_generation[0];
    entry.cycle = cycle;
    entry.plain = 0;
    entry.outcome = OUTCOME_ANY;
    expected[1].push_back(entry);
    return entry.word;
  endfunction

  // Installs one at a time in the same session, each named by one compressed
  // word once port 0's headers show its epoch committed. Sixty-four of them
  // take the shadow copy's pointers around more than once at any accepted depth.
  task automatic shadow_rounds();
    logic [39:0]  frame;
    logic [7:0]   index;
    logic [3:0]   epoch;
    logic [191:0] install_word;
    logic [191:0] named_word;
    logic [7:0]   bytes [$];
    longint       sent;
    int           delay;
    int           waited;
    note($sformatf("bench far end on port 0: %0d more installs, each named by a compressed word after its commit", SHADOW_ROUNDS));
    for (int round = 0; round < SHADOW_ROUNDS; round++) begin
      epoch = 4'(SHADOW_GROUPS + round + 1);
      frame = fresh_frame(random_below(64));
      index = {frame[5:0], 2'(random_below(4))};
      install_word = far_end_word(frame);
      named_word = far_end_word(frame);
      bytes.delete();
      append_word(bytes, {2'd2, 1'b1, 1'b0, epoch, index, install_word}, WORD_FULL_BYTES);
      far_end_send(1, bytes);
      sent = cycle;

      // the compressed word 20 to 40 cycles later, and never before the commit shows
      delay = 20 + random_below(21);
      waited = 0;
      while ((header_epoch[0] != epoch || cycle - sent < delay) && waited < COMMIT_CYCLES) begin
        @(posedge clk_link);
        waited++;
      end
      if (header_epoch[0] != epoch) begin
        fail($sformatf("port 0 showed no commit of the far end's install %0d (epoch %0d) in %0d cycles", round + 1, epoch, COMMIT_CYCLES));
      end
      bytes.delete();
      append_word(bytes, {2'd3, 1'b0, 1'b0, 4'd0, 8'd0, named_word[191:52], index, named_word[11:0], 32'd0}, WORD_SHORT_BYTES);
      far_end_send(1, bytes);
    end
    waited = 0;
    while (words_due(1) != 0 && waited < 300) begin
      @(posedge clk_link);
      waited++;
    end
    if (words_due(1) != 0) begin
      fail($sformatf("port 0 delivered only %0d of the far end's last %0d words", 2 * SHADOW_ROUNDS - words_due(1), 2 * SHADOW_ROUNDS));
    end else begin
      note($sformatf("port 0 delivered the far end's %0d words of %0d installs in one session", 2 * SHADOW_ROUNDS, SHADOW_GROUPS + SHADOW_ROUNDS));
    end
  endtask

  function automatic int words_due(int direction);
    int due;
    due = 0;
    foreach (expected[direction][index]) begin
      if (expected[direction][index].generation >= link_generation[direction / 2]) begin
        due++;
      end
    end
    return due;
  endfunction

  task automatic test_directed();
    bring_up(0);
    for (int port = 0; port < 8; port++) begin
      wait_rows_clear(port, 40);
    end
    for (int port = 0; port < 8; port++) begin
      directed_port(port);
    end
    test_pairs();
    drain(2000);
  endtask

  // random faults of every kind together
  task automatic test_stress();
    int direction;
    bring_up(0);
    for (int port = 0; port < 8; port++) begin
      load_pct[port] = 40 + random_below(61);
      pool_mode[port] = random_below(2) == 0 ? POOL_HOT : POOL_UNIFORM;
      hot_set[port][0] = random_below(64);
      hot_set[port][1] = random_below(64);
      sink_stall_pct[port] = random_below(30);
    end
    for (int round = 0; round < 40; round++) begin
      direction = random_below(8);
      case (random_below(6))
        0: arm(direction, ACT_DROP, MATCH_ANY, 1 + random_below(3));
        1: arm(direction, ACT_CORRUPT, MATCH_NAK, 1);
        2: arm(direction, ACT_CORRUPT, MATCH_REPLAY_START, 1);
        3: begin
          sink_hold[direction] = 1;
          wait_cycles(50 + random_below(250));
          sink_hold[direction] = 0;
        end
        4: fork rx_reset_pulse(direction, real'(random_below(900)) / 1000.0); join_none
        default: arm(direction, ACT_CORRUPT, MATCH_ANY, 1);
      endcase
      wait_cycles(40 + random_below(120));
      inject_count[direction] = 0;
    end
    drain(4000);
  endtask

  // verdict
  task automatic finish_run();
    for (int port = 0; port < 8; port++) begin
      if (channel_overflow[port]) begin
        fail($sformatf("the channel from port %0d overflowed", port));
      end
    end
    $display("FIGURE tx_latency_max %0d", latency_max);
    note($sformatf("hold-off watched to its end %0d times over the ports", holdoffs_checked));
    if (holdoffs_checked == 0) begin
      fail("no hold-off after rst_link_n was watched to its end");
    end
    report_commits();
    note($sformatf("lost %0d words at restarts, longest latency %0d cycles (port %0d, cycle %0d)",
                   total_lost(), latency_max, latency_port, latency_cycle));
    if (error_count != 0) begin
      $display("BENCH FAIL: %0d errors, the first: %s", error_count, first_error);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

  // committing flits measured on each port, and the figure over them
  function automatic void report_commits();
    string line;
    int    measured;
    line = "";
    measured = 0;
    for (int port = 0; port < 8; port++) begin
      line = {line, $sformatf(" %0d (%0d, %0d)", commit_measured[port], commit_exact[port], commit_unresolved[port])};
      measured += commit_measured[port];
      if (commit_expected && commit_measured[port] == 0) begin
        fail($sformatf("port %0d measured no flit from its elastic buffer to the lookup", port));
      end
    end
    note($sformatf("commit to lookup, flits measured (of them with an uncompressed lookup in the cycle before, and flits not measured) on ports 0 to 7:%s", line));
    if (measured != 0) begin
      note($sformatf("commit to lookup: at most %0d cycles; %0d flits queued behind earlier ones; widest gap before a first compressed lookup %0d cycles",
                     commit_latency_max, commit_queued, commit_gap_max));
      $display("FIGURE commit_lookup_max %0d", commit_latency_max);
    end
  endfunction

  function automatic longint total_lost();
    longint sum;
    sum = 0;
    for (int port = 0; port < 8; port++) begin
      sum += lost_words[port];
    end
    return sum;
  endfunction

  initial begin : sequencer
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    random_state = random_state ^ (longint'(seed) * 64'hD1B5_4A32_D192_ED03);
    checked_port = (3 * seed) % 8;
    void'(random32());
    note($sformatf("test %s, seed %0d, clk_link period %0.3f ns", test_name, seed, period_ns));
    self_test();
    case (test_name)
      "workload":   test_workload();
      "errors":     test_errors();
      "queues":     test_queues();
      "dictionary": test_dictionary();
      "init":       test_init();
      "reset_link": test_reset_link();
      "reset_rx":   test_reset_rx();
      "reset_apb":  test_reset_apb();
      "reset_all":  test_reset_all();
      "ppm":        test_ppm();
      "stress":     test_stress();
      "directed":   test_directed();
      default: begin
        $display("BENCH FAIL: unknown test %s", test_name);
        $finish;
      end
    endcase

    // The probe ends every run, ahead of the far end that the dictionary and
    // directed runs put on link 0.
    commit_probe();
    if (test_name == "dictionary" || test_name == "directed") begin
      test_shadow();
    end
    finish_run();
  end

endmodule
