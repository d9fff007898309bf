// Two-die link testbench

module lnk_pair_tb;

  import lnk_tb_pkg::*;

  localparam int PORTS = 8;
  localparam int ERROR_LIMIT = 5;
  localparam int HOLDOFF_CYCLES = 256;
  localparam int RESET_SETTLE = 9;
  localparam int ACTIVE_LEAD = 4;
  localparam int HANG_CYCLES = 4000;
  localparam int POOL_SIZE = 24;
  localparam int LINK_RESET_PS = 40000;
  localparam int RX_RESET_PS = 10000;
  localparam int APB_RESET_PS = 20000;
  localparam real LINK_RELEASE_WINDOW_NS = 40.0;

  // monitor states
  localparam int STATE_RESET = 0;
  localparam int STATE_INIT = 1;
  localparam int STATE_ACTIVE = 2;

  // register word indices
  localparam int REG_CTRL = 0;
  localparam int REG_STATUS = 1;
  localparam int REG_TX_WORDS = 2;
  localparam int REG_TX_COMPRESSED = 3;
  localparam int REG_TX_INSTALLS = 4;
  localparam int REG_TX_DATA_FLITS = 7;
  localparam int REG_RX_WORDS = 11;
  localparam int REGISTERS = 17;
  localparam logic [11:0] TOP_ID_ADDRESS = {4'd8, 6'd0, 2'b00};
  localparam logic [11:0] TOP_SCRATCH = {4'd8, 6'd1, 2'b00};
  localparam logic [31:0] TOP_ID = 32'h4C4E_4B01;

  // a network word taken by one die, due at the other
  typedef struct {
    logic [191:0] word;
    real          taken_ns;
    int           outcome;
  } pair_word_t;

  // Loops run to these variables rather than to constants, so that the
  // simulator keeps one copy of each loop body instead of unrolling it.
  int port_count = PORTS;
  int die_count = 2;

  // run settings
  string  test_name = "holdoff";
  string  fault_name = "";
  int     seed = 21;
  real    period_ns = 0.903;
  longint cycle_limit = 100000;
  int     trace_port = -1;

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

  function automatic string die_name(int die);
    return die == 0 ? "A" : "B";
  endfunction

  // Reads the time through a variable, because Verilator takes $realtime as
  // whole nanoseconds when it stands inside a wider expression.
  function automatic longint time_ps();
    real now;
    now = $realtime;
    return longint'(now * 1000.0);
  endfunction

  // clocks and resets, one a die
  logic   clk_link [2];
  logic   pclk [2];
  logic   rst_link_n [2];
  logic   presetn [2];
  logic   rst_rx_n [2][PORTS];
  logic   clk_rx [2][PORTS];
  real    period_ppm [2];
  bit     clocks_go = 0;
  longint cycle [2];

  // network and PHY, one a die and port
  logic         net_tx_valid [2][PORTS];
  logic         net_tx_ready [2][PORTS];
  logic [191:0] net_tx_data [2][PORTS];
  logic         net_rx_valid [2][PORTS];
  logic         net_rx_ready [2][PORTS];
  logic [191:0] net_rx_data [2][PORTS];
  logic [191:0] phy_tx_data [2][PORTS];
  logic         phy_rx_valid [2][PORTS];
  logic [191:0] phy_rx_data [2][PORTS];

  // APB, one a die
  logic         apb_psel [2];
  logic         apb_penable [2];
  logic         apb_pwrite [2];
  logic [11:0]  apb_paddr [2];
  logic [31:0]  apb_pwdata [2];
  logic [31:0]  apb_prdata [2];
  logic         apb_pready [2];
  logic         apb_pslverr [2];

  // lanes, indexed by the transmitting die
  int           lane_delay [2][PORTS];
  int           lane_phase [2][PORTS];
  logic         lane_forge [2][PORTS];
  logic [7:0]   lane_forge_seq [2][PORTS];
  logic         lane_inject [2][PORTS];
  int           lane_confirms [2][PORTS];
  bit           lane_forged [2][PORTS];
  bit           lane_injected [2][PORTS];

  initial begin
    for (int die = 0; die < die_count; die++) begin
      clk_link[die] = 1'b0;
      pclk[die] = 1'b0;
      rst_link_n[die] = 1'b0;
      presetn[die] = 1'b0;
      period_ppm[die] = 0.0;
      cycle[die] = 0;
      apb_psel[die] = 1'b0;
      apb_penable[die] = 1'b0;
      apb_pwrite[die] = 1'b0;
      apb_paddr[die] = '0;
      apb_pwdata[die] = '0;
      for (int port = 0; port < port_count; port++) begin
        rst_rx_n[die][port] = 1'b0;
        net_tx_valid[die][port] = 1'b0;
        net_tx_data[die][port] = '0;
        net_rx_ready[die][port] = 1'b1;
        lane_delay[die][port] = 20;
        lane_phase[die][port] = 200;
        lane_forge[die][port] = 1'b0;
        lane_forge_seq[die][port] = 8'd0;
        lane_inject[die][port] = 1'b0;
      end
    end
  end

  for (genvar die = 0; die < 2; die++) begin : die_slot
    lnk_pair_die u_die (
      .clk_link     (clk_link[die]),
      .rst_link_n   (rst_link_n[die]),
      .pclk         (pclk[die]),
      .presetn      (presetn[die]),
      .apb_psel     (apb_psel[die]),
      .apb_penable  (apb_penable[die]),
      .apb_pwrite   (apb_pwrite[die]),
      .apb_paddr    (apb_paddr[die]),
      .apb_pwdata   (apb_pwdata[die]),
      .apb_prdata   (apb_prdata[die]),
      .apb_pready   (apb_pready[die]),
      .apb_pslverr  (apb_pslverr[die]),
      .net_tx_valid (net_tx_valid[die]),
      .net_tx_ready (net_tx_ready[die]),
      .net_tx_data  (net_tx_data[die]),
      .net_rx_valid (net_rx_valid[die]),
      .net_rx_ready (net_rx_ready[die]),
      .net_rx_data  (net_rx_data[die]),
      .phy_tx_data  (phy_tx_data[die]),
      .clk_rx       (clk_rx[die]),
      .rst_rx_n     (rst_rx_n[die]),
      .phy_rx_valid (phy_rx_valid[die]),
      .phy_rx_data  (phy_rx_data[die])
    );
  end

  // each port's transmit lane into the same port of the other die
  for (genvar die = 0; die < 2; die++) begin : lane_from
    for (genvar port = 0; port < PORTS; port++) begin : lane_port
      lnk_pair_lane u_lane (
        .clk_tx             (clk_link[die]),
        .tx_data            (phy_tx_data[die][port]),
        .delay_cycles       (lane_delay[die][port]),
        .phase_ps           (lane_phase[die][port]),
        .forge              (lane_forge[die][port]),
        .forge_seq          (lane_forge_seq[die][port]),
        .inject_request     (lane_inject[die][port]),
        .clk_rx             (clk_rx[1 - die][port]),
        .rx_valid           (phy_rx_valid[1 - die][port]),
        .rx_data            (phy_rx_data[1 - die][port]),
        .confirms_in_flight (lane_confirms[die][port]),
        .forged             (lane_forged[die][port]),
        .injected           (lane_injected[die][port])
      );
    end
  end

  // Each die's clk_link runs from its own PLL. Edges are placed at the
  // nearest picosecond, so a clock some ppm off alternates 903 ps periods
  // with an occasional 904 ps one.
  for (genvar die = 0; die < 2; die++) begin : link_clock
    initial begin
      real    period_ps;
      real    start_ps;
      longint edge_ps;
      longint index;
      wait (clocks_go);
      period_ps = period_ns * 1000.0 * (1.0 + period_ppm[die] * 1.0e-6);
      start_ps = real'(time_ps() + 1 + random_below(int'(period_ps)));
      index = 0;
      forever begin
        edge_ps = longint'(start_ps + real'(index) * period_ps);
        #(real'(edge_ps - time_ps()) / 1000.0);
        clk_link[die] = 1'b1;
        #0.451;
        clk_link[die] = 1'b0;
        index++;
      end
    end
  end

  for (genvar die = 0; die < 2; die++) begin : apb_clock
    initial begin
      wait (clocks_go);
      #(real'(random_below(10000)) / 1000.0);
      forever begin
        pclk[die] = 1'b1;
        #5.0;
        pclk[die] = 1'b0;
        #5.0;
      end
    end
  end

  // errors
  int    error_count = 0;
  string first_error = "";

  function automatic void fail(string message);
    if (error_count >= ERROR_LIMIT) begin
      return;
    end
    error_count++;
    $display("ERROR %0.3f ns: %s", $realtime, message);
    if (first_error == "") begin
      first_error = message;
    end
    if (error_count >= ERROR_LIMIT) begin
      $display("BENCH FAIL: %0d errors, the first: %s", error_count, first_error);
      $finish;
    end
  endfunction

  function automatic void note(string message);
    $display("%0.3f ns: %s", $realtime, message);
  endfunction

  // link events of the port named by +trace_port
  function automatic void trace(int die, int port, string message);
    if (port == trace_port) begin
      $display("%0.3f ns: die %s port %0d cycle %0d: %s", $realtime, die == 0 ? "A" : "B", port, cycle[die], message);
    end
  endfunction

  // traffic, one a die and port
  int          load_pct [2][PORTS];
  logic [39:0] frame_pool [2][PORTS][POOL_SIZE];
  pair_word_t  directed [2][PORTS][$];
  int          offer_outcome [2][PORTS];

  // scoreboard: words taken by a port, due at the same port of the other die
  pair_word_t  expected [2][PORTS][$];
  real         last_restart_ns [PORTS];
  longint      progress_cycle [2][PORTS];
  longint      lost_words = 0;
  longint      delivered_words = 0;

  // transmit monitor, one a die and port
  int          tx_state [2][PORTS];
  bit          settled [PORTS];
  bit          need_restart [2][PORTS];
  int          restarts [2][PORTS];
  logic [7:0]  restart_type [2][PORTS];
  bit          holdoff_watch [2][PORTS];
  longint      holdoff_cycles [2][PORTS];
  longint      early_accept [2][PORTS];
  pair_word_t  tx_pending [2][PORTS][$];
  word_decoder decoder [2][PORTS];
  logic [7:0]  newest_seq [2][PORTS];
  logic [3:0]  header_epoch [2][PORTS];
  logic        header_echo [2][PORTS];
  logic        header_phase [2][PORTS];
  bit          forge_armed [2][PORTS];
  logic        ready_seen [2][PORTS];
  bit          restarted_since_reset [2];

  // each sender's installs: sent and waiting for the far end's epoch, and committed
  install_t    pending_install [2][PORTS][$];
  bit          committed_valid [2][PORTS][256];
  logic [39:0] committed_frame [2][PORTS][256];
  bit          first_install_done [2][PORTS];
  int          first_installs_checked = 0;
  int          compressed_checked = 0;

  // confirms that reached a port during its hold-off
  int          confirms_in_holdoff [2][PORTS];

  // read data that a step does not judge
  logic [31:0] status_unused;

  // register counts since each die's last rst_link_n
  longint      count [2][PORTS][REGISTERS];

  // reset tracking, in each die's clk_link edges
  int          reset_low [2];
  longint      release_cycle [2];
  real         link_release_ns [2];

  initial begin
    for (int die = 0; die < die_count; die++) begin
      reset_low[die] = 0;
      release_cycle[die] = -1;
      link_release_ns[die] = -1.0e9;
      restarted_since_reset[die] = 0;
      for (int port = 0; port < port_count; port++) begin
        load_pct[die][port] = 0;
        offer_outcome[die][port] = OUTCOME_ANY;
        progress_cycle[die][port] = 0;
        tx_state[die][port] = STATE_RESET;
        need_restart[die][port] = 0;
        restarts[die][port] = 0;
        restart_type[die][port] = 8'd0;
        holdoff_watch[die][port] = 0;
        holdoff_cycles[die][port] = 0;
        forge_armed[die][port] = 0;
        confirms_in_holdoff[die][port] = 0;
        decoder[die][port] = new();
        for (int index = 0; index < REGISTERS; index++) begin
          count[die][port][index] = 0;
        end
        end_session(die, port);
      end
    end
    for (int port = 0; port < port_count; port++) begin
      settled[port] = 0;
      last_restart_ns[port] = 0.0;
    end
  end

  // Forgets a port's transmit session, as a restart or reset does.
  function automatic void end_session(int die, int port);
    tx_pending[die][port].delete();
    decoder[die][port].clear();
    newest_seq[die][port] = 8'hFF;
    header_epoch[die][port] = 4'd0;
    header_echo[die][port] = 1'b0;
    header_phase[die][port] = 1'b0;
    pending_install[die][port].delete();
    for (int entry = 0; entry < 256; entry++) begin
      committed_valid[die][port][entry] = 0;
    end
    first_install_done[die][port] = 0;
    early_accept[die][port] = -1;
  endfunction

  // network words
  function automatic logic [39:0] fresh_frame(int set_index);
    logic [63:0] value;
    value = {random32(), random32()};
    return {value[39:6], 6'(set_index)};
  endfunction

  function automatic logic [191:0] next_word(int die, int port);
    logic [191:0] word;
    word = random192();
    word[NET_REQUEST_BIT] = random_below(100) < 75;
    if (word[NET_REQUEST_BIT]) begin
      word[51:12] = frame_pool[die][port][random_below(POOL_SIZE)];
    end
    return word;
  endfunction

  function automatic logic [191:0] request_word(logic [39:0] frame);
    logic [191:0] word;
    word = random192();
    word[NET_REQUEST_BIT] = 1'b1;
    word[51:12] = frame;
    return word;
  endfunction

  function automatic void queue_word(int die, int port, logic [39:0] frame, int outcome);
    pair_word_t entry;
    entry.word = request_word(frame);
    entry.taken_ns = 0.0;
    entry.outcome = outcome;
    directed[die][port].push_back(entry);
  endfunction

  function automatic bit die_settling(int die);
    return !rst_link_n[die] || release_cycle[die] < 0 || cycle[die] - release_cycle[die] < RESET_SETTLE;
  endfunction

  function automatic bit in_holdoff(int die);
    return rst_link_n[die] && release_cycle[die] >= 0 && cycle[die] - release_cycle[die] < HOLDOFF_CYCLES;
  endfunction

  function automatic bit lossable(pair_word_t entry, int port);
    return entry.taken_ns <= last_restart_ns[port];
  endfunction

  // main process of each die: sources, sinks, scoreboard and monitors
  for (genvar die = 0; die < 2; die++) begin : die_watch
    always @(posedge clk_link[die]) begin
      if (!rst_link_n[die]) begin
        reset_low[die]++;
        release_cycle[die] = -1;

        // rst_link_n clears every counter of the die
        for (int port = 0; port < port_count; port++) begin
          for (int index = 0; index < REGISTERS; index++) begin
            count[die][port][index] = 0;
          end
        end
      end else begin
        reset_low[die] = 0;
        if (release_cycle[die] < 0) begin
          release_cycle[die] = cycle[die];
        end
      end
      for (int port = 0; port < port_count; port++) begin
        watch_network(die, port);
        watch_phy(die, port);
        check_progress(die, port);
      end
      if (cycle[die] > cycle_limit) begin
        $display("BENCH FAIL: watchdog, die %s passed %0d cycles", die_name(die), cycle_limit);
        $finish;
      end
      cycle[die]++;
    end
  end

  // confirms that arrive while the receiving port holds off
  for (genvar die = 0; die < 2; die++) begin : holdoff_watch_die
    for (genvar port = 0; port < PORTS; port++) begin : holdoff_watch_port
      always @(posedge clk_rx[die][port]) begin
        if (phy_rx_valid[die][port] && in_holdoff(die) && flit_kind(phy_rx_data[die][port]) == FLIT_INIT
            && payload_byte(flit_payload(phy_rx_data[die][port]), 0) == INIT_CONF) begin
          confirms_in_holdoff[die][port]++;
        end
      end
    end
  end

  // apb_pready stays low while presetn is asserted
  for (genvar die = 0; die < 2; die++) begin : apb_reset_watch
    bit presetn_seen = 0;
    always @(negedge pclk[die]) begin
      if (!presetn[die] && presetn_seen && apb_pready[die]) begin
        fail($sformatf("die %s has apb_pready high during presetn", die_name(die)));
      end
      presetn_seen <= !presetn[die];
    end
  end

  // network side of one port
  function automatic void watch_network(int die, int port);
    pair_word_t entry;
    bit         reset_held;
    // A reset may fall on an edge that the design has already taken, so the
    // outputs are judged from the fourth edge that sees it, not the third.
    reset_held = !rst_link_n[die] && reset_low[die] >= 4;

    // no transfer while the logic behind the port is in reset
    if (reset_held && net_tx_ready[die][port]) begin
      fail($sformatf("die %s port %0d has net_tx_ready high during rst_link_n", die_name(die), port));
    end
    if (reset_held && net_rx_valid[die][port]) begin
      fail($sformatf("die %s port %0d has net_rx_valid high during rst_link_n", die_name(die), port));
    end

    if (net_tx_ready[die][port] !== ready_seen[die][port]) begin
      trace(die, port, $sformatf("net_tx_ready %b, valid %b", net_tx_ready[die][port], net_tx_valid[die][port]));
      ready_seen[die][port] = net_tx_ready[die][port];
    end

    // transmit handshake
    if (net_tx_valid[die][port] && net_tx_ready[die][port] && rst_link_n[die]) begin
      entry.word = net_tx_data[die][port];
      entry.taken_ns = $realtime;
      entry.outcome = offer_outcome[die][port];
      expected[die][port].push_back(entry);
      tx_pending[die][port].push_back(entry);
      count[die][port][REG_TX_WORDS]++;
      if (tx_state[die][port] != STATE_ACTIVE && early_accept[die][port] < 0) begin
        early_accept[die][port] = cycle[die];
      end
    end

    // offer the next word; valid and data hold until taken
    if (!net_tx_valid[die][port] || net_tx_ready[die][port]) begin
      offer_outcome[die][port] = OUTCOME_ANY;
      if (directed[die][port].size() != 0) begin
        entry = directed[die][port].pop_front();
        offer_outcome[die][port] = entry.outcome;
        net_tx_valid[die][port] <= 1'b1;
        net_tx_data[die][port] <= entry.word;
      end else if (load_pct[die][port] > 0 && random_below(100) < load_pct[die][port]) begin
        net_tx_valid[die][port] <= 1'b1;
        net_tx_data[die][port] <= next_word(die, port);
      end else begin
        net_tx_valid[die][port] <= 1'b0;
      end
    end

    // receive handshake
    if (net_rx_valid[die][port] && net_rx_ready[die][port] && rst_link_n[die]) begin
      count[die][port][REG_RX_WORDS]++;
      deliver(1 - die, port, net_rx_data[die][port]);
    end
  endfunction

  // Words arrive in order, none twice and none changed, and only a word taken
  // before the link's last restart may be missing.
  function automatic void deliver(int sender, int port, logic [191:0] word);
    while (expected[sender][port].size() != 0 && expected[sender][port][0].word != word
           && lossable(expected[sender][port][0], port)) begin
      void'(expected[sender][port].pop_front());
      lost_words++;
    end
    if (expected[sender][port].size() == 0) begin
      fail($sformatf("die %s port %0d delivered %h, which die %s did not send or sent once only",
                     die_name(1 - sender), port, word, die_name(sender)));
    end else if (expected[sender][port][0].word != word) begin
      fail($sformatf("die %s port %0d delivered %h where %h, taken by die %s at %0.3f ns, was due",
                     die_name(1 - sender), port, word, expected[sender][port][0].word, die_name(sender),
                     expected[sender][port][0].taken_ns));
    end else begin
      void'(expected[sender][port].pop_front());
      delivered_words++;
      progress_cycle[sender][port] = cycle[sender];
    end
  endfunction

  function automatic void check_progress(int sender, int port);
    if (expected[sender][port].size() == 0 || lossable(expected[sender][port][0], port)) begin
      progress_cycle[sender][port] = cycle[sender];
    end else if (cycle[sender] - progress_cycle[sender][port] > HANG_CYCLES) begin
      fail($sformatf("no word from die %s port %0d delivered for %0d cycles, %0d waiting",
                     die_name(sender), port, HANG_CYCLES, expected[sender][port].size()));
      progress_cycle[sender][port] = cycle[sender];
    end
  endfunction

  // PHY transmit side of one port
  function automatic void watch_phy(int die, int port);
    logic [191:0] flit;
    logic [7:0]   init_type;
    flit = phy_tx_data[die][port];

    // A flit that leaves in the first edges of a reset still reaches the far
    // end, and its header may commit the far end's installs there.
    if (!rst_link_n[die] && reset_low[die] <= 3) begin
      if (tx_state[die][port] == STATE_ACTIVE && crc_good(flit)
          && (flit_kind(flit) == FLIT_DATA || flit_kind(flit) == FLIT_IDLE)) begin
        watch_header(die, port, flit);
      end
      return;
    end

    // nothing else is judged in reset and in the cycles that the reset synchronizers need
    if (die_settling(die)) begin
      if (tx_state[die][port] != STATE_RESET) begin
        end_session(die, port);
        tx_state[die][port] = STATE_RESET;
      end
      holdoff_watch[die][port] = rst_link_n[die];
      return;
    end
    if (!crc_good(flit)) begin
      fail($sformatf("die %s port %0d sent a flit with a bad CRC: %h", die_name(die), port, flit));
      return;
    end
    case (flit_kind(flit))
      FLIT_INIT: begin
        init_type = payload_byte(flit_payload(flit), 0);
        if (init_type != INIT_REQ) begin
          check_holdoff(die, port, init_type == INIT_ACK ? "an init acknowledge" : "an init confirm");
        end
        if (init_type == INIT_CONF) begin
          if (tx_state[die][port] != STATE_ACTIVE) begin
            fail($sformatf("die %s port %0d sent an init confirm while not active", die_name(die), port));
          end
        end else begin
          if (tx_state[die][port] == STATE_ACTIVE) begin
            restart(die, port, init_type);
          end
          tx_state[die][port] = STATE_INIT;
        end
      end
      FLIT_SKIP: ;
      default: begin
        check_holdoff(die, port, flit_kind(flit) == FLIT_IDLE ? "an idle flit" : "a data flit");
        if (tx_state[die][port] != STATE_ACTIVE) begin
          become_active(die, port);
        end
        watch_header(die, port, flit);
        if (flit_kind(flit) == FLIT_DATA) begin
          watch_data(die, port, flit);
        end
      end
    endcase
  endfunction

  // After rst_link_n a port sends init requests only, for the whole hold-off.
  function automatic void check_holdoff(int die, int port, string what);
    if (!holdoff_watch[die][port]) begin
      return;
    end
    holdoff_watch[die][port] = 0;
    holdoff_cycles[die][port] = cycle[die] - release_cycle[die];
    if (cycle[die] - release_cycle[die] < HOLDOFF_CYCLES) begin
      fail($sformatf("die %s port %0d sent %s %0d cycles after rst_link_n rose, inside its hold-off of %0d",
                     die_name(die), port, what, cycle[die] - release_cycle[die], HOLDOFF_CYCLES));
    end
  endfunction

  function automatic void restart(int die, int port, logic [7:0] init_type);
    if (settled[port]) begin
      fail($sformatf("die %s port %0d restarted its link with no reset on either die", die_name(die), port));
    end
    if (need_restart[die][port] && init_type != INIT_ACK) begin
      fail($sformatf("die %s port %0d restarted by itself (first init flit type %0d), not on the far end's request",
                     die_name(die), port, init_type));
    end
    trace(die, port, $sformatf("restarts, first init flit type %0d", init_type));
    restarts[die][port]++;
    restart_type[die][port] = init_type;
    need_restart[die][port] = 0;
    restarted_since_reset[die] = 1;
    last_restart_ns[port] = $realtime;
    settled[port] = 0;
    end_session(die, port);
  endfunction

  function automatic void become_active(int die, int port);
    if (early_accept[die][port] >= 0 && cycle[die] - early_accept[die][port] > ACTIVE_LEAD) begin
      fail($sformatf("die %s port %0d took a word %0d cycles before its link was active",
                     die_name(die), port, cycle[die] - early_accept[die][port]));
    end
    early_accept[die][port] = -1;

    // a far end that kept its session across this end's reset could still reference its old entries
    if (need_restart[1 - die][port]) begin
      fail($sformatf("die %s port %0d went active while die %s port %0d had not restarted since the reset",
                     die_name(die), port, die_name(1 - die), port));
    end
    trace(die, port, "active");
    tx_state[die][port] = STATE_ACTIVE;
    if (tx_state[1 - die][port] == STATE_ACTIVE) begin
      settled[port] = 1;
    end
  endfunction

  // header fields of an idle or data flit: the epoch commits the far end's
  // installs, and a new echo starts a replay that rolls back this end's own
  function automatic void watch_header(int die, int port, logic [191:0] flit);
    logic [3:0] epoch;
    logic [3:0] step_epoch;
    int         steps;
    epoch = flit_epoch(flit);
    if (epoch != header_epoch[die][port]) begin
      steps = int'(4'(epoch - header_epoch[die][port]));
      for (int step = 1; step <= steps; step++) begin
        step_epoch = header_epoch[die][port] + 4'(step);
        if (!commit_install(1 - die, port, step_epoch) && settled[port]) begin
          fail($sformatf("die %s port %0d committed epoch %0d, which die %s has no install for",
                         die_name(die), port, step_epoch, die_name(1 - die)));
        end
      end
      header_epoch[die][port] = epoch;
    end
    if (flit_nak_phase(flit) != header_phase[die][port]) begin
      trace(die, port, "starts a NAK");
      header_phase[die][port] = flit_nak_phase(flit);
    end
    if (flit_echo(flit) != header_echo[die][port]) begin
      trace(die, port, "starts a replay");
      pending_install[die][port].delete();
      header_echo[die][port] = flit_echo(flit);
    end
  endfunction

  function automatic bit commit_install(int sender, int port, logic [3:0] epoch);
    foreach (pending_install[sender][port][index]) begin
      if (pending_install[sender][port][index].epoch == epoch) begin
        committed_frame[sender][port][pending_install[sender][port][index].index] = pending_install[sender][port][index].frame;
        committed_valid[sender][port][pending_install[sender][port][index].index] = 1;
        trace(1 - sender, port, $sformatf("commits epoch %0d", epoch));
        pending_install[sender][port].delete(index);
        return 1;
      end
    end
    return 0;
  endfunction

  function automatic void watch_data(int die, int port, logic [191:0] flit);
    logic [7:0] seq;
    seq = flit_seq(flit);
    if (seq != newest_seq[die][port] + 8'd1) begin
      return;
    end
    newest_seq[die][port] = seq;
    count[die][port][REG_TX_DATA_FLITS]++;
    decoder[die][port].feed(flit_payload(flit));
    if (decoder[die][port].error != "") begin
      fail($sformatf("die %s port %0d seq %0d: %s", die_name(die), port, seq, decoder[die][port].error));
    end

    // forge a flit whose last byte lies inside a word body
    if (forge_armed[die][port] && decoder[die][port].used == PAYLOAD_BYTES
        && !decoder[die][port].starts[PAYLOAD_BYTES - 1] && !decoder[die][port].starts[PAYLOAD_BYTES - 2]) begin
      forge_armed[die][port] = 0;
      lane_forge_seq[die][port] = seq;
      lane_forge[die][port] = 1'b1;
      note($sformatf("fault: the lane from die %s port %0d changes one body bit of seq %0d", die_name(die), port, seq));
    end
    if (decoder[die][port].done) begin
      word_sent(die, port, decoder[die][port].word_data);
    end
  endfunction

  // a word whose last byte has just appeared on phy_tx_data
  function automatic void word_sent(int die, int port, logic [207:0] data);
    pair_word_t  head;
    string       problem;
    logic [7:0]  entry;
    logic [3:0]  epoch;
    logic [3:0]  first_epoch;
    if (tx_pending[die][port].size() == 0) begin
      fail($sformatf("die %s port %0d sent a word that it never took: %h", die_name(die), port, data));
      return;
    end
    head = tx_pending[die][port].pop_front();
    problem = check_link_word(data, head.word);
    if (problem != "") begin
      fail($sformatf("die %s port %0d sent word %h as %h: %s", die_name(die), port, head.word, data, problem));
    end
    if (head.outcome == OUTCOME_INSTALL && !word_install(data)) begin
      fail($sformatf("die %s port %0d sent frame %h (set %0d) without install, although it was new and its bank free",
                     die_name(die), port, head.word[51:12], head.word[17:12]));
    end
    if (head.outcome == OUTCOME_COMPRESSED && word_kind(data) != WORD_COMPRESSED) begin
      fail($sformatf("die %s port %0d sent frame %h (set %0d) uncompressed, although the far end had committed it",
                     die_name(die), port, head.word[51:12], head.word[17:12]));
    end

    // compressed words name only entries that the far end committed in this session
    if (word_kind(data) == WORD_COMPRESSED) begin
      count[die][port][REG_TX_COMPRESSED]++;
      entry = word_entry(data);
      compressed_checked++;
      if (!committed_valid[die][port][entry] || committed_frame[die][port][entry] != head.word[51:12]) begin
        fail($sformatf("die %s port %0d compressed frame %h to entry %h, which die %s %s", die_name(die), port,
                       head.word[51:12], entry, die_name(1 - die), committed_valid[die][port][entry]
                       ? $sformatf("holds with frame %h", committed_frame[die][port][entry]) : "has not committed"));
      end
    end

    // the first install of a session carries epoch 1
    if (word_install(data)) begin
      count[die][port][REG_TX_INSTALLS]++;
      epoch = word_epoch(data);
      if (!first_install_done[die][port]) begin
        first_install_done[die][port] = 1;
        first_installs_checked++;
        first_epoch = fault_name == "epoch" ? 4'd0 : 4'd1;
        if (epoch != first_epoch) begin
          fail($sformatf("die %s port %0d: the first install after the restart carries epoch %0d, not %0d",
                         die_name(die), port, epoch, first_epoch));
        end
      end
      foreach (pending_install[die][port][index]) begin
        if (pending_install[die][port][index].epoch == epoch) begin
          fail($sformatf("die %s port %0d installed with epoch %0d while that epoch was still outstanding",
                         die_name(die), port, epoch));
        end
      end
      trace(die, port, $sformatf("sends an install of frame %h with epoch %0d", head.word[51:12], epoch));
      pending_install[die][port].push_back('{epoch: epoch, index: word_install_index(data), frame: head.word[51:12]});
    end
  endfunction

  function automatic int longest_lane();
    int longest;
    longest = 0;
    for (int die = 0; die < die_count; die++) begin
      for (int port = 0; port < port_count; port++) begin
        longest = lane_delay[die][port] > longest ? lane_delay[die][port] : longest;
      end
    end
    return longest;
  endfunction

  function automatic bit frame_committed(int die, int port, logic [39:0] frame);
    for (int way = 0; way < 4; way++) begin
      if (committed_valid[die][port][{frame[5:0], 2'(way)}] && committed_frame[die][port][{frame[5:0], 2'(way)}] == frame) begin
        return 1;
      end
    end
    return 0;
  endfunction

  // waiting
  task automatic wait_cycles(int die, int cycles);
    repeat (cycles) begin
      if (die == 0) begin
        @(posedge clk_link[0]);
      end else begin
        @(posedge clk_link[1]);
      end
    end
  endtask

  task automatic pclk_rise(int die);
    if (die == 0) begin
      @(posedge pclk[0]);
    end else begin
      @(posedge pclk[1]);
    end
  endtask

  task automatic pclk_fall(int die);
    if (die == 0) begin
      @(negedge pclk[0]);
    end else begin
      @(negedge pclk[1]);
    end
  endtask

  function automatic bit links_active();
    for (int port = 0; port < port_count; port++) begin
      if (!settled[port] || tx_state[0][port] != STATE_ACTIVE || tx_state[1][port] != STATE_ACTIVE) begin
        return 0;
      end
    end
    return 1;
  endfunction

  task automatic wait_links_active(int limit);
    int waited;
    waited = 0;
    while (!links_active() && waited < limit) begin
      wait_cycles(0, 1);
      waited++;
    end
    if (!links_active()) begin
      for (int port = 0; port < port_count; port++) begin
        if (!settled[port]) begin
          fail($sformatf("link %0d was not active %0d cycles after its restart (die A state %0d, die B state %0d)",
                         port, limit, tx_state[0][port], tx_state[1][port]));
        end
      end
    end else begin
      note($sformatf("all links active after %0d cycles", waited));
    end
  endtask

  function automatic bit directions_drained();
    for (int die = 0; die < die_count; die++) begin
      for (int port = 0; port < port_count; port++) begin
        if (tx_pending[die][port].size() != 0 || net_tx_valid[die][port] || directed[die][port].size() != 0) begin
          return 0;
        end
        foreach (expected[die][port][index]) begin
          if (!lossable(expected[die][port][index], port)) begin
            return 0;
          end
        end
      end
    end
    return 1;
  endfunction

  task automatic traffic(int load);
    for (int die = 0; die < die_count; die++) begin
      for (int port = 0; port < port_count; port++) begin
        load_pct[die][port] = load;
      end
    end
  endtask

  // stop the sources and wait until every word that may not be lost has arrived
  task automatic drain(int limit);
    int waited;
    traffic(0);
    waited = 0;
    while (!directions_drained() && waited < limit) begin
      wait_cycles(0, 1);
      waited++;
    end
    if (!directions_drained()) begin
      for (int die = 0; die < die_count; die++) begin
        for (int port = 0; port < port_count; port++) begin
          if (expected[die][port].size() != 0 || tx_pending[die][port].size() != 0) begin
            fail($sformatf("die %s port %0d: %0d words not delivered, %0d not sent, %0d cycles after the traffic stopped",
                           die_name(die), port, expected[die][port].size(), tx_pending[die][port].size(), limit));
          end
        end
      end
    end else begin
      note($sformatf("all words delivered %0d cycles after the traffic stopped", waited));
    end
    for (int die = 0; die < die_count; die++) begin
      for (int port = 0; port < port_count; port++) begin
        lost_words += expected[die][port].size();
        expected[die][port].delete();
      end
    end
  endtask

  // APB master of one die, sampling at the falling edge of pclk
  function automatic logic [11:0] port_address(int port, int index);
    return {4'(port), 6'(index), 2'b00};
  endfunction

  // One APB master a die serves every access of the tests, so that the
  // protocol is compiled once a die and not at every call.
  typedef struct {
    bit          write;
    logic [11:0] address;
    logic [31:0] wdata;
  } apb_request_t;

  apb_request_t apb_requests [2][$];
  longint       apb_done [2];
  logic [31:0]  apb_result_data [2];
  bit           apb_result_error [2];
  bit           apb_result_ended [2];

  for (genvar die = 0; die < 2; die++) begin : apb_master
    initial begin
      apb_request_t request;
      int           waited;
      apb_done[die] = 0;
      forever begin
        @(posedge pclk[die]);
        if (apb_requests[die].size() == 0) begin
          continue;
        end
        request = apb_requests[die][0];
        apb_result_ended[die] = 0;
        apb_result_error[die] = 0;
        apb_result_data[die] = '0;
        waited = 0;
        apb_psel[die] <= 1'b1;
        apb_penable[die] <= 1'b0;
        apb_pwrite[die] <= request.write;
        apb_paddr[die] <= request.address;
        apb_pwdata[die] <= request.wdata;
        @(posedge pclk[die]);
        apb_penable[die] <= 1'b1;
        forever begin
          @(negedge pclk[die]);
          if (!presetn[die]) begin
            break;
          end
          if (apb_pready[die]) begin
            apb_result_ended[die] = 1;
            apb_result_data[die] = apb_prdata[die];
            apb_result_error[die] = apb_pslverr[die];
            break;
          end
          waited++;
          if (waited > 200) begin
            fail($sformatf("die %s APB access to %h did not end in 200 pclk cycles", die_name(die), request.address));
            break;
          end
        end
        @(posedge pclk[die]);
        apb_psel[die] <= 1'b0;
        apb_penable[die] <= 1'b0;
        void'(apb_requests[die].pop_front());
        apb_done[die]++;
      end
    end
  end

  // the access starts at the next rising edge of pclk
  task automatic apb_access(input int die, input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit error, output bit ended);
    longint ticket;
    ticket = apb_done[die] + apb_requests[die].size() + 1;
    apb_requests[die].push_back('{write: write, address: address, wdata: wdata});
    while (apb_done[die] < ticket) begin
      pclk_fall(die);
    end
    rdata = apb_result_data[die];
    error = apb_result_error[die];
    ended = apb_result_ended[die];
  endtask

  task automatic apb_write(int die, logic [11:0] address, logic [31:0] wdata);
    logic [31:0] rdata;
    bit          error;
    bit          ended;
    apb_access(die, 1, address, wdata, rdata, error, ended);
    if (!ended || error) begin
      fail($sformatf("die %s APB write of %h to %h ended %0d with PSLVERR %0d", die_name(die), wdata, address, ended, error));
    end
  endtask

  task automatic apb_read(int die, logic [11:0] address, output logic [31:0] rdata);
    bit error;
    bit ended;
    apb_access(die, 0, address, '0, rdata, error, ended);
    if (!ended || error) begin
      fail($sformatf("die %s APB read of %h ended %0d with PSLVERR %0d", die_name(die), address, ended, error));
    end
  endtask

  task automatic apb_expect(int die, logic [11:0] address, logic [31:0] value);
    logic [31:0] rdata;
    apb_read(die, address, rdata);
    if (rdata !== value) begin
      fail($sformatf("die %s APB read of %h gave %h, not %h", die_name(die), address, rdata, value));
    end
  endtask

  // The APB side sees the release of rst_link_n through a synchronizer, so an
  // access that starts within 40 ns of it may still end with PSLVERR.
  task automatic apb_after_link_reset(input int die, input bit write, input logic [11:0] address,
                                      input logic [31:0] wdata, output logic [31:0] rdata);
    bit  error;
    bit  ended;
    real start_ns;
    start_ns = $realtime;
    apb_access(die, write, address, wdata, rdata, error, ended);
    if (ended && error) begin
      if (start_ns - link_release_ns[die] > LINK_RELEASE_WINDOW_NS) begin
        fail($sformatf("die %s APB access %0.1f ns after the release of rst_link_n ended with PSLVERR",
                       die_name(die), start_ns - link_release_ns[die]));
      end
      apb_access(die, write, address, wdata, rdata, error, ended);
    end
    if (!ended || error) begin
      fail($sformatf("die %s APB access to %h after rst_link_n ended %0d with PSLVERR %0d", die_name(die), address, ended, error));
    end
  endtask

  // resets
  task automatic assert_link_reset(int die);
    rst_link_n[die] = 1'b0;
    restarted_since_reset[die] = 0;
    for (int port = 0; port < port_count; port++) begin
      last_restart_ns[port] = $realtime;
      need_restart[1 - die][port] = tx_state[1 - die][port] == STATE_ACTIVE;
      settled[port] = 0;
    end
  endtask

  task automatic release_link_reset(int die);
    rst_link_n[die] = 1'b1;
    link_release_ns[die] = $realtime;
  endtask

  task automatic pulse_link_reset(int die, int length_ps);
    assert_link_reset(die);
    #(real'(length_ps) / 1000.0);
    release_link_reset(die);
  endtask

  // every reset of one die, each released after its own length
  task automatic pulse_die_resets(int die, int rx_ps, int apb_ps, int link_ps);
    assert_link_reset(die);
    presetn[die] = 1'b0;
    for (int port = 0; port < port_count; port++) begin
      rst_rx_n[die][port] = 1'b0;
    end
    fork
      begin
        #(real'(rx_ps) / 1000.0);
        for (int port = 0; port < port_count; port++) begin
          rst_rx_n[die][port] = 1'b1;
        end
      end
      begin
        #(real'(apb_ps) / 1000.0);
        presetn[die] = 1'b1;
      end
      begin
        #(real'(link_ps) / 1000.0);
        release_link_reset(die);
      end
    join
  endtask

  task automatic pulse_shortest(int die);
    pulse_die_resets(die, RX_RESET_PS, APB_RESET_PS, LINK_RESET_PS);
  endtask

  // both dies from power-up; together releases them at the same instant
  task automatic bring_up(bit together, bit shortest);
    int rx_ps;
    int apb_ps;
    int link_ps;
    rx_ps = shortest ? RX_RESET_PS : 30000 + random_below(20000);
    apb_ps = shortest ? APB_RESET_PS : 30000 + random_below(20000);
    link_ps = shortest ? LINK_RESET_PS : 60000 + random_below(20000);
    clocks_go = 1;
    if (together) begin
      fork
        pulse_die_resets(0, rx_ps, apb_ps, link_ps);
        pulse_die_resets(1, rx_ps, apb_ps, link_ps);
      join
    end else begin
      fork
        pulse_die_resets(0, rx_ps, apb_ps, link_ps);
        begin
          #(real'(random_below(30000)) / 1000.0);
          pulse_die_resets(1, rx_ps, apb_ps, link_ps);
        end
      join
    end
  endtask

  // one rst_rx pulse of the minimum length, offset after a data flit reaches the port
  task automatic rx_reset_pulse(int die, int port, real offset_ns);
    int waited;
    waited = 0;
    do begin
      wait_rx_edge(die, port);
      waited++;
    end while (!(phy_rx_valid[die][port] && flit_kind(phy_rx_data[die][port]) == FLIT_DATA) && waited < 2000);
    #(offset_ns);
    rst_rx_n[die][port] = 1'b0;
    #(real'(RX_RESET_PS) / 1000.0);
    rst_rx_n[die][port] = 1'b1;

    // the lane offers a flit in the first clk_rx cycle after the reset
    wait_rx_edge(die, port);
    #0.1;
    if (!phy_rx_valid[die][port]) begin
      fail($sformatf("the lane offered no flit to die %s port %0d in the first cycle after rst_rx", die_name(die), port));
    end
  endtask

  // Waits for a clk_rx edge of one port. The case statement keeps every event
  // control on a constant index.
  task automatic wait_rx_edge(int die, int port);
    case (die * PORTS + port)
      0: @(posedge clk_rx[0][0]);
      1: @(posedge clk_rx[0][1]);
      2: @(posedge clk_rx[0][2]);
      3: @(posedge clk_rx[0][3]);
      4: @(posedge clk_rx[0][4]);
      5: @(posedge clk_rx[0][5]);
      6: @(posedge clk_rx[0][6]);
      7: @(posedge clk_rx[0][7]);
      8: @(posedge clk_rx[1][0]);
      9: @(posedge clk_rx[1][1]);
      10: @(posedge clk_rx[1][2]);
      11: @(posedge clk_rx[1][3]);
      12: @(posedge clk_rx[1][4]);
      13: @(posedge clk_rx[1][5]);
      14: @(posedge clk_rx[1][6]);
      default: @(posedge clk_rx[1][7]);
    endcase
  endtask

  // registers
  task automatic wait_rows_clear(int die, int port, int reads);
    logic [31:0] status;
    int          read;
    read = 0;
    do begin
      apb_read(die, port_address(port, REG_STATUS), status);
      read++;
    end while (!(status[2] && status[1:0] == 2'd2) && read < reads);
    if (!(status[2] && status[1:0] == 2'd2)) begin
      fail($sformatf("die %s port %0d STATUS still %h after %0d reads, rows not clear or link not active",
                     die_name(die), port, status, reads));
    end
  endtask

  task automatic wait_die_rows_clear(int die);
    for (int port = 0; port < port_count; port++) begin
      wait_rows_clear(die, port, 40);
    end
  endtask

  task automatic check_counter(int die, int port, int index, string name);
    logic [31:0] value;
    apb_read(die, port_address(port, index), value);
    if (longint'(value) != count[die][port][index]) begin
      fail($sformatf("die %s port %0d %s reads %0d; the bench counted %0d", die_name(die), port, name, value,
                     count[die][port][index]));
    end
  endtask

  // Status and counters of one die once the links are quiet. The compression
  // counters are exact only while no restart by a request has dropped words
  // that the port had accepted.
  task automatic check_die(int die, int port);
    apb_expect(die, port_address(port, REG_STATUS), 32'h0000_0006);
    check_counter(die, port, REG_TX_WORDS, "TX_WORDS");
    check_counter(die, port, REG_RX_WORDS, "RX_WORDS");
    check_counter(die, port, REG_TX_DATA_FLITS, "TX_DATA_FLITS");
    if (!restarted_since_reset[die]) begin
      check_counter(die, port, REG_TX_COMPRESSED, "TX_COMPRESSED");
      check_counter(die, port, REG_TX_INSTALLS, "TX_INSTALLS");
    end
  endtask

  task automatic check_registers();
    int port;
    port = random_below(PORTS);
    note($sformatf("status of every port and counters of port %0d on both dies", port));
    fork
      begin
        for (int other = 0; other < port_count; other++) begin
          wait_rows_clear(0, other, 20);
        end
        check_die(0, port);
      end
      begin
        for (int other = 0; other < port_count; other++) begin
          wait_rows_clear(1, other, 20);
        end
        check_die(1, port);
      end
    join
  endtask

  // Counterexample 2 on every port of both dies: two installs in two sets,
  // then the first frame again, which must be restored from its own entry.
  task automatic open_epoch_round();
    logic [39:0] first [2][PORTS];
    logic [39:0] second [2][PORTS];
    int          waited;
    bit          done;
    note("two new frames in two sets on every port of both dies, then the first frame again");
    fork
      wait_die_rows_clear(0);
      wait_die_rows_clear(1);
    join

    // The second install waits until the bank's write buffer has drained the first.
    for (int die = 0; die < die_count; die++) begin
      for (int port = 0; port < port_count; port++) begin
        first[die][port] = fresh_frame(16 + port);
        second[die][port] = fresh_frame(40 + port);
        queue_word(die, port, first[die][port], OUTCOME_INSTALL);
      end
    end
    wait_cycles(0, 8);
    for (int die = 0; die < die_count; die++) begin
      for (int port = 0; port < port_count; port++) begin
        queue_word(die, port, second[die][port], OUTCOME_INSTALL);
      end
    end

    // wait until the far end's epoch has come back to the sender
    waited = 0;
    do begin
      wait_cycles(0, 1);
      waited++;
      done = 1;
      for (int die = 0; die < die_count; die++) begin
        for (int port = 0; port < port_count; port++) begin
          done = done && frame_committed(die, port, first[die][port]) && frame_committed(die, port, second[die][port]);
        end
      end
    end while (!done && waited < 2000);
    if (!done) begin
      fail("the installs of the two new frames were not committed in 2,000 cycles");
    end
    wait_cycles(0, longest_lane() + 30);
    for (int die = 0; die < die_count; die++) begin
      for (int port = 0; port < port_count; port++) begin
        queue_word(die, port, first[die][port], OUTCOME_COMPRESSED);
      end
    end
    wait_cycles(0, 200);
  endtask

  // Counterexample 1. An init request put into link q alone restarts it, so
  // that die A sends a confirm for every acknowledge of die B in the long
  // lane to die B. Die B is reset as soon as it is active, and the confirms
  // still in the lane reach it in its hold-off. Die A takes no word while a
  // confirm is pending, so the install that the trace commits in between
  // cannot be made; die A's committed install comes from the session before.
  task automatic test_holdoff();
    logic [39:0] frame;
    logic [31:0] status;
    int          port;
    int          waited;
    int          restarts_before;
    for (int other = 0; other < port_count; other++) begin
      lane_delay[0][other] = 200 + random_below(16);
      lane_delay[1][other] = 16 + random_below(9);
    end
    port = random_below(PORTS);
    note("A to B lanes 200 to 215 cycles, B to A 16 to 24");
    bring_up(1, 0);
    wait_links_active(3000);
    fork
      wait_die_rows_clear(0);
      wait_die_rows_clear(1);
    join

    // one install of die A committed, and its epoch back at die A
    frame = fresh_frame(8 * random_below(8) + port);
    queue_word(0, port, frame, OUTCOME_INSTALL);
    waited = 0;
    while (!frame_committed(0, port, frame) && waited < 1000) begin
      wait_cycles(0, 1);
      waited++;
    end
    if (!frame_committed(0, port, frame)) begin
      fail($sformatf("die A port %0d's install of frame %h was not committed in 1,000 cycles", port, frame));
    end
    wait_cycles(0, lane_delay[1][port] + 10);

    note($sformatf("an init request into die B port %0d restarts link %0d alone", port, port));
    settled[port] = 0;
    last_restart_ns[port] = $realtime;
    restarts_before = restarts[0][port];
    lane_inject[0][port] = 1'b1;
    waited = 0;
    while (tx_state[1][port] != STATE_ACTIVE || restarts[0][port] == restarts_before) begin
      wait_cycles(1, 1);
      waited++;
      if (waited > 2000) begin
        fail($sformatf("link %0d did not come up again after the init request", port));
        break;
      end
    end
    lane_inject[0][port] = 1'b0;
    wait_cycles(1, 2);
    if (lane_confirms[0][port] == 0) begin
      fail($sformatf("no confirm of die A port %0d was in its lane when die B was reset, so the case was not reached", port));
    end
    note($sformatf("die B port %0d is active with %0d confirms of die A still in the lane; rst_link_n of die B alone for 40 ns",
                   port, lane_confirms[0][port]));
    restarts_before = restarts[0][port];
    pulse_link_reset(1, LINK_RESET_PS);

    // an access in the first cycle after the reset finds the port holding off
    apb_after_link_reset(1, 0, port_address(port, REG_STATUS), '0, status);
    if (status[1:0] != 2'd0) begin
      fail($sformatf("die B port %0d STATUS reads %h in its hold-off, not link state 0", port, status));
    end
    wait_links_active(4000);
    if (confirms_in_holdoff[1][port] == 0) begin
      fail($sformatf("no confirm reached die B port %0d in its hold-off, so the case was not reached", port));
    end
    if (restarts[0][port] == restarts_before) begin
      fail($sformatf("die A port %0d did not restart after die B's reset", port));
    end
    note($sformatf("die B port %0d dropped %0d confirms in its hold-off and sent its first acknowledge %0d cycles after the release; die A restarted on its request",
                   port, confirms_in_holdoff[1][port], holdoff_cycles[1][port]));

    // the frame committed before the restarts is new again to both ends
    fork
      wait_die_rows_clear(0);
      wait_die_rows_clear(1);
    join
    note($sformatf("die A sends frame %h again, first as a new install, then compressed", frame));
    queue_word(0, port, frame, OUTCOME_INSTALL);
    wait_cycles(0, 600);
    queue_word(0, port, frame, OUTCOME_COMPRESSED);
    wait_cycles(0, 100);
    open_epoch_round();
    traffic(60);
    wait_cycles(0, 800);
    drain(3000);
    check_registers();
  endtask

  // counterexample 2 after a restart of both dies, and after die A's reset alone
  task automatic test_open_epoch();
    for (int die = 0; die < die_count; die++) begin
      for (int port = 0; port < port_count; port++) begin
        lane_delay[die][port] = 20 + random_below(30);
      end
    end
    bring_up(0, 0);
    wait_links_active(3000);
    open_epoch_round();
    note("rst_link_n of die A alone for 40 ns");
    pulse_link_reset(0, LINK_RESET_PS);
    apb_after_link_reset(0, 1, TOP_SCRATCH, 32'h5A5A_0F0F, status_unused);
    apb_expect(0, TOP_SCRATCH, 32'h5A5A_0F0F);
    wait_links_active(4000);
    open_epoch_round();
    drain(3000);
    check_registers();
  endtask

  // each reset of one die alone in mid-traffic, with an access in the first cycle after
  task automatic test_reset_alone();
    logic [31:0] rdata;
    int          port;
    for (int die = 0; die < die_count; die++) begin
      for (int port = 0; port < port_count; port++) begin
        lane_delay[die][port] = 12 + random_below(50);
      end
    end
    period_ppm[1] = 80.0;
    bring_up(0, 0);
    wait_links_active(3000);
    traffic(70);
    apb_write(1, port_address(3, REG_CTRL), 32'h0);
    apb_write(0, port_address(5, REG_CTRL), 32'h0);
    wait_cycles(0, 600);

    note("rst_link_n of die B alone for 40 ns in mid-traffic");
    #(real'(random_below(903)) / 1000.0);
    pulse_link_reset(1, LINK_RESET_PS);
    apb_after_link_reset(1, 0, port_address(3, REG_CTRL), '0, rdata);
    if (rdata != 32'h1) begin
      fail($sformatf("die B port 3 CTRL reads %h after rst_link_n, not its reset value 1", rdata));
    end
    wait_links_active(4000);
    wait_cycles(0, 800);

    note("rst_link_n of die A alone for 40 ns in mid-traffic");
    #(real'(random_below(903)) / 1000.0);
    pulse_link_reset(0, LINK_RESET_PS);
    apb_after_link_reset(0, 0, port_address(5, REG_CTRL), '0, rdata);
    if (rdata != 32'h1) begin
      fail($sformatf("die A port 5 CTRL reads %h after rst_link_n, not its reset value 1", rdata));
    end
    wait_links_active(4000);
    if (fault_name == "forge") begin
      forge_armed[0][2] = 1;
    end
    wait_cycles(0, 800);

    port = random_below(PORTS);
    note($sformatf("rst_rx%0d_n of die B, then of die A, alone for 10 ns in mid-traffic", port));
    rx_reset_pulse(1, port, real'(random_below(903)) / 1000.0);
    wait_cycles(0, 300);
    rx_reset_pulse(0, port ^ 1, real'(random_below(903)) / 1000.0);
    wait_cycles(0, 300);

    note("presetn of die B alone for 20 ns in mid-traffic");
    pclk_rise(1);
    #(real'(random_below(10000)) / 1000.0);
    presetn[1] = 1'b0;
    #(real'(APB_RESET_PS) / 1000.0);
    presetn[1] = 1'b1;
    apb_expect(1, TOP_ID_ADDRESS, TOP_ID);
    apb_expect(1, TOP_SCRATCH, 32'h0);
    wait_cycles(0, 300);
    drain(3000);
    check_registers();
  endtask

  // one APB access on die B cut by its rst_link_n after step clk_link cycles,
  // then an access in the first cycle after
  task automatic interrupted_access(int step);
    logic [31:0] rdata;
    logic [31:0] value;
    bit          error;
    bit          ended;
    value = random32();
    fork
      apb_access(1, step % 2, step % 3 == 0 ? TOP_SCRATCH : port_address(step % PORTS, REG_CTRL),
                 step % 3 == 0 ? value : 32'h1, rdata, error, ended);
      begin
        pclk_rise(1);
        #(real'(step) * period_ns);
        pulse_link_reset(1, LINK_RESET_PS);
      end
    join
    apb_after_link_reset(1, 1, TOP_SCRATCH, ~value, rdata);
    apb_expect(1, TOP_SCRATCH, ~value);
  endtask

  // die B's resets at their minimum in each cycle of a transfer between clocks
  task automatic test_reset_sweep();
    int port;
    for (int die = 0; die < die_count; die++) begin
      for (int port = 0; port < port_count; port++) begin
        lane_delay[die][port] = 12 + random_below(20);
      end
    end
    period_ppm[1] = -60.0;
    note("every reset of both dies together at its minimum length, from a random start");
    bring_up(1, 1);
    apb_after_link_reset(0, 0, TOP_ID_ADDRESS, '0, status_unused);
    apb_after_link_reset(1, 0, TOP_ID_ADDRESS, '0, status_unused);
    wait_links_active(3000);
    traffic(50);
    port = random_below(PORTS);

    // rst_link_n across a flit's crossing of the elastic buffer, in thirds of a cycle
    note($sformatf("rst_link_n of die B in each third of the eight cycles after a flit reaches port %0d", port));
    for (int step = 0; step < 24; step++) begin
      wait_data_at(1, port);
      #(real'(step) * 0.301);
      pulse_link_reset(1, LINK_RESET_PS);
      wait_links_active(3000);
      wait_cycles(0, 60);
    end

    note($sformatf("rst_rx%0d_n of die B in each third of the same eight cycles", port));
    for (int step = 0; step < 24; step++) begin
      rx_reset_pulse(1, port, real'(step) * 0.301);
      wait_cycles(0, 120);
    end

    note("rst_link_n of die B in each clk_link cycle of an APB transfer");
    traffic(0);
    for (int step = 0; step < 80; step++) begin
      interrupted_access(step);
    end
    wait_links_active(3000);

    note("every reset of die B together at its minimum in mid-traffic, twice, then of die A");
    traffic(60);
    for (int round = 0; round < 3; round++) begin
      wait_cycles(0, 300 + random_below(300));
      #(real'(random_below(10000)) / 1000.0);
      pulse_shortest(round < 2 ? 1 : 0);
      apb_after_link_reset(round < 2 ? 1 : 0, 0, TOP_ID_ADDRESS, '0, status_unused);
      wait_links_active(4000);
    end
    wait_cycles(0, 400);
    drain(3000);
    check_registers();
  endtask

  task automatic wait_data_at(int die, int port);
    int waited;
    waited = 0;
    do begin
      wait_rx_edge(die, port);
      waited++;
    end while (!(phy_rx_valid[die][port] && flit_kind(phy_rx_data[die][port]) == FLIT_DATA) && waited < 2000);
    if (waited >= 2000) begin
      fail($sformatf("no data flit reached die %s port %0d in 2,000 cycles", die_name(die), port));
    end
  endtask

  // verdict
  task automatic finish_run();
    if (fault_name == "forge" && !lane_forged[0][2]) begin
      fail("the forged flit was never sent");
    end
    note($sformatf("%0d words delivered, %0d lost at restarts, %0d first installs and %0d compressed words checked",
                   delivered_words, lost_words, first_installs_checked, compressed_checked));
    if (error_count != 0) begin
      $display("BENCH FAIL: %0d errors, the first: %s", error_count, first_error);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

  initial begin : sequencer
    int phase;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("fault=%s", fault_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("cycles=%d", cycle_limit));
    void'($value$plusargs("trace_port=%d", trace_port));
    random_state = random_state ^ (longint'(seed) * 64'hD1B5_4A32_D192_ED03);
    void'(random32());
    note($sformatf("two-die test %s, seed %0d, clk_link period %0.3f ns%s", test_name, seed, period_ns,
                   fault_name == "" ? "" : $sformatf(", fault %s", fault_name)));
    // One phase a direction keeps the clk_rx edges of a die together, because
    // every separate edge time costs the simulator a full evaluation.
    for (int die = 0; die < die_count; die++) begin
      phase = 50 + random_below(350);
      for (int port = 0; port < port_count; port++) begin
        lane_phase[die][port] = phase;
        for (int index = 0; index < POOL_SIZE; index++) begin
          frame_pool[die][port][index] = fresh_frame(random_below(64));
        end
      end
    end
    case (test_name)
      "holdoff":     test_holdoff();
      "open_epoch":  test_open_epoch();
      "reset_alone": test_reset_alone();
      "reset_sweep": test_reset_sweep();
      default: begin
        $display("BENCH FAIL: unknown test %s", test_name);
        $finish;
      end
    endcase
    finish_run();
  end

endmodule
