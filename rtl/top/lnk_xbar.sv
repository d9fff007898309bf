// Lookup crossbar

module lnk_xbar
  import lnk_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  // port lanes
  input  logic [PORTS-1:0]              lkup_req_valid,
  input  logic [PORTS*2-1:0]            lkup_req_op,
  input  logic [PORTS*SET_BITS-1:0]     lkup_req_set,
  input  logic [PORTS*FRAME_BITS-1:0]   lkup_req_frame,
  input  logic [PORTS*WAY_BITS-1:0]     lkup_req_way,
  input  logic [PORTS-1:0]              lkup_req_perm,
  output logic [PORTS-1:0]              lkup_rsp_grant,
  output logic [PORTS-1:0]              lkup_rsp_hit,
  output logic [PORTS*WAY_BITS-1:0]     lkup_rsp_way,
  output logic [PORTS-1:0]              lkup_rsp_done,

  // bank lanes
  output logic [PORTS-1:0]              bank_offer,
  output logic [PORTS-1:0]              bank_maint,
  output logic [PORTS*2-1:0]            bank_op,
  output logic [PORTS*SET_BITS-1:0]     bank_row,
  output logic [PORTS*FRAME_BITS-1:0]   bank_frame,
  output logic [PORTS*WAY_BITS-1:0]     bank_way,
  output logic [PORTS-1:0]              bank_perm,
  input  logic [PORTS-1:0]              bank_busy,
  input  logic [PORTS-1:0]              bank_hit,
  input  logic [PORTS*WAY_BITS-1:0]     bank_hit_way,
  input  logic [PORTS-1:0]              bank_done
);

  localparam int BANKS = PORTS;
  localparam int BANK_BITS = 3;
  localparam int ROW_BITS = SET_BITS - BANK_BITS;
  localparam logic [3:0] RESERVE_CYCLES = 4'd8;

  // input registers
  logic [PORTS-1:0]      in_clk;
  logic [BANKS-1:0]      in_bank  [PORTS];
  logic [1:0]            in_op    [PORTS];
  logic [ROW_BITS-1:0]   in_row   [PORTS];
  logic [FRAME_BITS-1:0] in_frame [PORTS];
  logic [WAY_BITS-1:0]   in_way   [PORTS];
  logic                  in_perm  [PORTS];
  logic [PORTS-1:0]      in_maint;

  // arbitration, indexed [bank][port]
  logic [PORTS-1:0]      request     [BANKS];
  logic [PORTS-1:0]      after_last  [BANKS];
  logic [PORTS-1:0]      offer       [BANKS];
  logic [PORTS-1:0]      grant       [BANKS];
  logic [BANKS-1:0]      bank_grant;
  logic [PORTS-1:0]      granted     [BANKS];
  logic [PORTS-1:0]      answered    [BANKS];
  logic [3:0]            reserve     [BANKS];

  // granted request, indexed by bank
  logic [BANK_BITS-1:0]  port_index [BANKS];
  logic [1:0]            sel_op     [BANKS];
  logic [ROW_BITS-1:0]   sel_row    [BANKS];
  logic [FRAME_BITS-1:0] sel_frame  [BANKS];
  logic [WAY_BITS-1:0]   sel_way    [BANKS];
  logic                  sel_perm   [BANKS];

  // response, indexed by port
  logic [PORTS-1:0]      grant_next;
  logic [PORTS-1:0]      hit_next;
  logic [WAY_BITS-1:0]   way_next   [PORTS];
  logic [PORTS-1:0]      done_next;

  // lowest set bit
  function automatic logic [PORTS-1:0] first_one(input logic [PORTS-1:0] vector);
    logic seen;
    seen = 1'b0;
    for (int i = 0; i < PORTS; i++) begin
      first_one[i] = vector[i] & ~seen;
      seen = seen | vector[i];
    end
  endfunction

  // ports above the granted one
  function automatic logic [PORTS-1:0] above_first(input logic [PORTS-1:0] vector);
    logic seen;
    seen = 1'b0;
    for (int i = 0; i < PORTS; i++) begin
      above_first[i] = seen;
      seen = seen | vector[i];
    end
  endfunction

  // first request after the last granted port, wrapping round
  function automatic logic [PORTS-1:0] round_robin(input logic [PORTS-1:0] vector,
                                                   input logic [PORTS-1:0] after);
    logic [PORTS-1:0] upper;
    upper = vector & after;
    round_robin = (|upper) ? first_one(upper) : first_one(vector);
  endfunction

  // register each port's request with its bank decoded
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_bank <= '{default: '0};
    end else begin
      for (int p = 0; p < PORTS; p++) begin
        for (int b = 0; b < BANKS; b++) begin
          in_bank[p][b] <= lkup_req_valid[p] & (lkup_req_set[p*SET_BITS +: BANK_BITS] == BANK_BITS'(b));
        end
      end
    end
  end

  for (genvar p = 0; p < PORTS; p++) begin : g_port
    lnk_icg u_icg (
      .clk     (clk),
      .enable  (lkup_req_valid[p]),
      .scan_en (scan_en),
      .gclk    (in_clk[p])
    );

    logic [1:0]            port_op;
    logic [ROW_BITS-1:0]   port_row;
    logic [FRAME_BITS-1:0] port_frame;
    logic [WAY_BITS-1:0]   port_way;
    logic                  port_perm;
    logic                  port_maint;

    always_ff @(posedge in_clk[p]) begin
      port_op <= lkup_req_op[p*2 +: 2];
      port_row <= lkup_req_set[p*SET_BITS+BANK_BITS +: ROW_BITS];
      port_frame <= lkup_req_frame[p*FRAME_BITS +: FRAME_BITS];
      port_way <= lkup_req_way[p*WAY_BITS +: WAY_BITS];
      port_perm <= lkup_req_perm[p];
      port_maint <= lkup_req_op[p*2 +: 2] != LKUP_LOOKUP;
    end

    assign in_op[p] = port_op;
    assign in_row[p] = port_row;
    assign in_frame[p] = port_frame;
    assign in_way[p] = port_way;
    assign in_perm[p] = port_perm;
    assign in_maint[p] = port_maint;
  end

  // arbitrate each bank
  // Maintenance requests go first and are granted only while the write buffer
  // is free and the compare stage cannot fill it, so a granted invalidate or
  // clear is always done. One that must wait reserves the bank: no lookup is
  // granted for RESERVE_CYCLES cycles or until a maintenance request is
  // granted. The buffer drains meanwhile, so a port that retries within that
  // time finds the bank free under full load. Both pickers run in parallel
  // and the choice between them comes last, to keep the SRAM address short.
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic [PORTS-1:0] maint_request;
    logic             maint_waiting;
    logic             reserved;
    logic [PORTS-1:0] maint_grant;
    logic [PORTS-1:0] any_grant;

    always_comb begin
      for (int p = 0; p < PORTS; p++) begin
        request[b][p] = in_bank[p][b];
      end
    end

    assign maint_request = request[b] & in_maint;
    assign maint_waiting = |maint_request;
    assign reserved = reserve[b] != '0;
    assign maint_grant = round_robin(maint_request, after_last[b]);
    assign any_grant = round_robin(request[b], after_last[b]);

    // offer a request to the bank before its busy flag is known
    // The bank takes a maintenance offer only while it is not busy, so busy
    // never travels to the crossbar and back before the SRAM address.
    always_comb begin
      if (maint_waiting) begin
        offer[b] = maint_grant;
        grant[b] = bank_busy[b] ? '0 : maint_grant;
        bank_grant[b] = ~bank_busy[b];
      end else begin
        offer[b] = reserved ? '0 : any_grant;
        grant[b] = offer[b];
        bank_grant[b] = ~reserved & (|request[b]);
      end
    end

    // reserve the bank for waiting maintenance
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        reserve[b] <= '0;
      end else if (maint_waiting) begin
        reserve[b] <= bank_busy[b] ? RESERVE_CYCLES : '0;
      end else if (reserve[b] != '0) begin
        reserve[b] <= reserve[b] - 4'd1;
      end
    end

    // move the pointer past the granted port
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        after_last[b] <= '0;
      end else if (bank_grant[b]) begin
        after_last[b] <= above_first(grant[b]);
      end
    end

    // select the offered request
    always_comb begin
      port_index[b] = '0;
      sel_op[b] = '0;
      sel_row[b] = '0;
      sel_frame[b] = '0;
      sel_way[b] = '0;
      sel_perm[b] = 1'b0;
      for (int p = 0; p < PORTS; p++) begin
        port_index[b] = port_index[b] | ({BANK_BITS{offer[b][p]}} & BANK_BITS'(p));
        sel_op[b] = sel_op[b] | ({2{offer[b][p]}} & in_op[p]);
        sel_row[b] = sel_row[b] | ({ROW_BITS{offer[b][p]}} & in_row[p]);
        sel_frame[b] = sel_frame[b] | ({FRAME_BITS{offer[b][p]}} & in_frame[p]);
        sel_way[b] = sel_way[b] | ({WAY_BITS{offer[b][p]}} & in_way[p]);
        sel_perm[b] = sel_perm[b] | (offer[b][p] & in_perm[p]);
      end
    end

    assign bank_offer[b] = maint_waiting | (~reserved & (|request[b]));
    assign bank_maint[b] = maint_waiting;
    assign bank_op[b*2 +: 2] = sel_op[b];
    assign bank_row[b*SET_BITS +: SET_BITS] = {port_index[b], sel_row[b]};
    assign bank_frame[b*FRAME_BITS +: FRAME_BITS] = sel_frame[b];
    assign bank_way[b*WAY_BITS +: WAY_BITS] = sel_way[b];
    assign bank_perm[b] = sel_perm[b];
  end

  // follow each grant to the cycle of its registered result
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      granted <= '{default: '0};
      answered <= '{default: '0};
    end else begin
      granted <= grant;
      answered <= granted;
    end
  end

  // route each bank's registered result to its port
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      grant_next[p] = 1'b0;
      hit_next[p] = 1'b0;
      way_next[p] = '0;
      done_next[p] = 1'b0;
      for (int b = 0; b < BANKS; b++) begin
        grant_next[p] = grant_next[p] | answered[b][p];
        hit_next[p] = hit_next[p] | (answered[b][p] & bank_hit[b]);
        way_next[p] = way_next[p] | ({WAY_BITS{answered[b][p]}} & bank_hit_way[b*WAY_BITS +: WAY_BITS]);
        done_next[p] = done_next[p] | (answered[b][p] & bank_done[b]);
      end
    end
  end

  assign lkup_rsp_grant = grant_next;
  assign lkup_rsp_hit = hit_next;
  assign lkup_rsp_done = done_next;

  for (genvar p = 0; p < PORTS; p++) begin : g_response
    assign lkup_rsp_way[p*WAY_BITS +: WAY_BITS] = way_next[p];
  end

endmodule
