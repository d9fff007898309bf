// PHY lane between two dies

module lnk_pair_lane
  import lnk_tb_pkg::*;
(
  input  logic         clk_tx,
  input  logic [191:0] tx_data,
  input  int           delay_cycles,
  input  int           phase_ps,
  input  logic         forge,
  input  logic [7:0]   forge_seq,
  input  logic         inject_request,
  output logic         clk_rx,
  output logic         rx_valid,
  output logic [191:0] rx_data,
  output int           confirms_in_flight,
  output bit           forged,
  output bit           injected
);

  logic [191:0] queue [$];
  logic [191:0] flit;

  initial begin
    clk_rx = 1'b0;
    rx_valid = 1'b0;
    rx_data = '0;
    confirms_in_flight = 0;
    forged = 0;
    injected = 0;
  end

  // The receive clock is the sender's transmit clock, delayed by the lane's
  // phase. The phase must stay below half a period, so that each edge has
  // fallen again before the next transmit edge.
  always @(posedge clk_tx) begin
    #(real'(phase_ps) / 1000.0);
    clk_rx = 1'b1;
    #0.451;
    clk_rx = 1'b0;
  end

  // take the register's flit at every transmit edge
  always @(posedge clk_tx) begin
    queue.push_back(tx_data);
    if (flit_kind(tx_data) == FLIT_INIT && payload_byte(flit_payload(tx_data), 0) == INIT_CONF) begin
      confirms_in_flight++;
    end
  end

  // present it delay_cycles edges later, and change one flit on request
  always @(posedge clk_rx) begin
    if (queue.size() > delay_cycles) begin
      flit = queue.pop_front();
      if (flit_kind(flit) == FLIT_INIT && payload_byte(flit_payload(flit), 0) == INIT_CONF) begin
        confirms_in_flight--;
      end

      // Flip a bit of the last payload byte, which the bench has chosen inside
      // a word body, and recompute the CRC, so that the receiver takes a wrong
      // word as a good one.
      if (forge && !forged && flit_kind(flit) == FLIT_DATA && flit_seq(flit) == forge_seq && crc_good(flit)) begin
        flit = make_flit(flit[191:168], flit[167:32] ^ 136'h1);
        forged = 1;
      end

      // put one init request in place of a flit, which restarts this link alone
      if (inject_request && !injected) begin
        flit = init_flit(INIT_REQ);
        injected = 1;
      end
      rx_valid <= 1'b1;
      rx_data <= flit;
    end else begin
      rx_valid <= 1'b0;
      rx_data <= '0;
    end
  end

endmodule
