// Testbench channel from one port's PHY transmit to another's PHY receive

module lnk_tb_channel
  import lnk_tb_pkg::*;
(
  input  logic         clk_link,
  input  logic         clk_rx,
  input  logic         push,
  input  logic [191:0] push_flit,
  input  logic         fill_skips,
  input  logic         trim_skips,
  input  logic         trim_idles,
  input  logic         hold,
  output logic         rx_valid,
  output logic [191:0] rx_data,
  output longint       delivered_busy,
  output longint       filled,
  output longint       trimmed,
  output bit           overflow
);

  localparam int LIMIT = 4096;

  logic [191:0] queue [$];
  logic [191:0] skip;

  initial begin
    skip = skip_flit();
    rx_valid = 1'b0;
    rx_data = '0;
    delivered_busy = 0;
    filled = 0;
    trimmed = 0;
    overflow = 0;
  end

  // take one flit a clk_link cycle; a slower far end is modelled by dropping skip flits
  // Dropping idle flits instead takes out the backlog that a held channel leaves,
  // because the next flit repeats every header field that the receiver uses.
  always @(posedge clk_link) begin
    if (push) begin
      if (trim_skips && queue.size() >= 2 && flit_kind(push_flit) == FLIT_SKIP) begin
        trimmed <= trimmed + 1;
      end else if (trim_idles && queue.size() >= 2 && flit_kind(push_flit) == FLIT_IDLE) begin
        trimmed <= trimmed + 1;
      end else if (queue.size() >= LIMIT) begin
        overflow <= 1'b1;
      end else begin
        queue.push_back(push_flit);
      end
    end
  end

  // present one flit a clk_rx cycle; a faster far end is modelled by skip flits in empty slots
  always @(posedge clk_rx) begin
    if (queue.size() != 0 && !hold) begin
      rx_valid <= 1'b1;
      rx_data <= queue[0];
      if (flit_kind(queue[0]) != FLIT_IDLE) begin
        delivered_busy <= delivered_busy + 1;
      end
      void'(queue.pop_front());
    end else if (fill_skips && !hold) begin
      rx_valid <= 1'b1;
      rx_data <= skip;
      delivered_busy <= delivered_busy + 1;
      filled <= filled + 1;
    end else begin

      // drive noise while valid is low, which the port must ignore
      rx_valid <= 1'b0;
      rx_data <= {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    end
  end

endmodule
