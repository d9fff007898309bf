// Port registers

module lnk_port_regs
  import lnk_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [5:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  input  logic [15:0] tx_events,
  input  logic [15:0] rx_events,
  input  logic [7:0]  link_status,

  output logic        compress_enable,
  output logic        inject_crc_error
);

  localparam logic [5:0] ADDR_CTRL = 6'd0;
  localparam logic [5:0] ADDR_STATUS = 6'd1;
  localparam int FIRST_COUNTER = 2;
  localparam int COUNTERS = 15;
  localparam int TX_COUNTERS = 9;

  logic [COUNTERS-1:0] count_event;
  logic                nak_busy;
  logic                rows_clear;
  logic                rx_waiting;
  logic [1:0]          link_state;
  logic                clear_counters;
  logic [15:0]         count_low [COUNTERS];
  logic [15:0]         count_high [COUNTERS];
  logic [COUNTERS-1:0] low_full;
  logic                write_ctrl;
  logic                request;
  logic                request_write;
  logic [5:0]          request_addr;
  logic [2:0]          request_wdata;
  logic [31:0]         read_value;

  // register the request at the pins
  // The bus crosses the band, so the decode starts from a register.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request <= 1'b0;
    end else begin
      request <= reg_req;
    end
    request_write <= reg_write;
    request_addr <= reg_addr;
    request_wdata <= reg_wdata[2:0];
  end

  // register the event vectors
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_event <= '0;
      nak_busy <= 1'b0;
      rows_clear <= 1'b0;
      rx_waiting <= 1'b0;
      link_state <= '0;
    end else begin
      count_event <= {rx_events[COUNTERS-TX_COUNTERS-1:0], tx_events[TX_COUNTERS-1:0]};
      nak_busy <= tx_events[14];
      rows_clear <= tx_events[15];
      rx_waiting <= rx_events[15];
      link_state <= link_status[1:0];
    end
  end

  // decode control writes
  assign write_ctrl = request && request_write && (request_addr == ADDR_CTRL);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compress_enable <= 1'b1;
      inject_crc_error <= 1'b0;
      clear_counters <= 1'b0;
    end else begin
      inject_crc_error <= write_ctrl && request_wdata[1];
      clear_counters <= write_ctrl && request_wdata[2];
      if (write_ctrl) begin
        compress_enable <= request_wdata[0];
      end
    end
  end

  // Count on plain enables: this unit has no scan_en, and a clock gate
  // without its test enable would stop the counters during scan shift.
  // Each counter is split in halves, and a flag registered one event ahead
  // carries into the upper half, so no stage holds a 32-bit carry chain.
  always_ff @(posedge clk) begin
    for (int i = 0; i < COUNTERS; i++) begin
      if (!rst_n || clear_counters) begin
        count_low[i] <= '0;
        count_high[i] <= '0;
        low_full[i] <= 1'b0;
      end else if (count_event[i]) begin
        count_low[i] <= count_low[i] + 1'b1;
        low_full[i] <= (count_low[i] == 16'hFFFE);
        if (low_full[i]) begin
          count_high[i] <= count_high[i] + 1'b1;
        end
      end
    end
  end

  // answer every request two cycles after it
  always_comb begin
    read_value = '0;
    if (request_addr == ADDR_CTRL) begin
      read_value[0] = compress_enable;
    end else if (request_addr == ADDR_STATUS) begin
      read_value[4:0] = {rx_waiting, nak_busy, rows_clear, link_state};
    end else begin
      for (int i = 0; i < COUNTERS; i++) begin
        if (request_addr == 6'(FIRST_COUNTER + i)) begin
          read_value = {count_high[i], count_low[i]};
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reg_ack <= 1'b0;
      reg_rdata <= '0;
    end else begin
      reg_ack <= request;
      reg_rdata <= (request && !request_write) ? read_value : '0;
    end
  end

endmodule
