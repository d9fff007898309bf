// APB slave and register bridge

module lnk_apb
  import lnk_pkg::*;
(
  // APB on pclk
  input  logic                pclk,
  input  logic                presetn,
  input  logic                test_mode,
  input  logic                apb_psel,
  input  logic                apb_penable,
  input  logic                apb_pwrite,
  input  logic [11:0]         apb_paddr,
  input  logic [31:0]         apb_pwdata,
  output logic [31:0]         apb_prdata,
  output logic                apb_pready,
  output logic                apb_pslverr,

  // register bus on clk_link
  input  logic                clk,
  input  logic                rst_n,
  output logic [PORTS-1:0]    reg_req,
  output logic [PORTS-1:0]    reg_write,
  output logic [5:0]          reg_addr,
  output logic [31:0]         reg_wdata,
  input  logic [PORTS-1:0]    reg_ack,
  input  logic [PORTS*32-1:0] reg_rdata
);

  localparam logic [3:0]  TOP_PAGE = 4'd8;
  localparam logic [5:0]  ID_WORD = 6'd0;
  localparam logic [5:0]  SCRATCH_WORD = 6'd1;
  localparam logic [31:0] TOP_ID = 32'h4C4E_4B01;

  // pclk side
  logic                   apb_rst_n;
  logic                   ack_seen;
  logic                   link_down;
  logic                   start;
  logic                   busy;
  logic                   request;
  logic [11:2]            hold_addr;
  logic [31:0]            hold_wdata;
  logic                   hold_write;
  logic                   ready;
  logic                   error;
  logic [31:0]            rdata;

  // clk_link side
  logic                   link_in_reset;
  logic                   req_seen;
  logic                   waiting;
  logic                   link_ack;
  logic [3:0]             page;
  logic [5:0]             word;
  logic                   link_start;
  logic [PORTS-1:0]       port_decode;
  logic [PORTS-1:0]       port_select;
  logic [31:0]            port_rdata;
  logic [31:0]            top_rdata;
  logic [31:0]            scratch;
  logic [31:0]            link_rdata;
  logic                   link_error;

  // release presetn
  lnk_reset_sync u_apb_reset (
    .clk       (pclk),
    .rst_in_n  (presetn),
    .test_mode (test_mode),
    .rst_out_n (apb_rst_n)
  );

  // bring the acknowledge and the clk_link reset into pclk
  lnk_sync u_ack_sync (
    .clk   (pclk),
    .rst_n (apb_rst_n),
    .d     (link_ack),
    .q     (ack_seen)
  );

  lnk_sync u_link_reset_sync (
    .clk   (pclk),
    .rst_n (apb_rst_n),
    .d     (link_in_reset),
    .q     (link_down)
  );

  // start a request once the previous acknowledge has gone
  // After presetn the acknowledge synchronizer reads 0 before it has sampled.
  // This is safe because clk_link clears its acknowledge within a few cycles
  // of the request falling, long before presetn and its release are over.
  assign start = apb_psel & ~ready & ~busy & ~link_down & ~ack_seen;

  always_ff @(posedge pclk) begin
    if (!apb_rst_n) begin
      busy <= 1'b0;
      request <= 1'b0;
      ready <= 1'b0;
      error <= 1'b0;
      rdata <= '0;
    end else begin
      ready <= 1'b0;
      error <= 1'b0;
      if (start) begin
        busy <= 1'b1;
        request <= 1'b1;
      end else if ((busy || (apb_psel && !ready)) && link_down) begin
        busy <= 1'b0;
        request <= 1'b0;
        ready <= 1'b1;
        error <= 1'b1;
        rdata <= '0;
      end else if (busy && ack_seen) begin
        busy <= 1'b0;
        request <= 1'b0;
        ready <= 1'b1;
        error <= link_error;
        rdata <= link_rdata;
      end
    end
  end

  // hold the access for the clk_link side
  always_ff @(posedge pclk) begin
    if (start) begin
      hold_addr <= apb_paddr[11:2];
      hold_wdata <= apb_pwdata;
      hold_write <= apb_pwrite;
    end
  end

  // answer the master
  assign apb_pready = ready & apb_rst_n;
  assign apb_pslverr = error;
  assign apb_prdata = rdata;

  // flag the clk_link reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_in_reset <= 1'b1;
    end else begin
      link_in_reset <= 1'b0;
    end
  end

  lnk_sync u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (req_seen)
  );

  // decode the held address
  assign page = hold_addr[11:8];
  assign word = hold_addr[7:2];

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      port_decode[p] = page == 4'(p);
    end
  end

  always_comb begin
    port_rdata = '0;
    for (int p = 0; p < PORTS; p++) begin
      port_rdata = port_rdata | ({32{port_select[p]}} & reg_rdata[p*32 +: 32]);
    end
  end

  always_comb begin
    top_rdata = '0;
    if (page == TOP_PAGE && !hold_write) begin
      if (word == ID_WORD) begin
        top_rdata = TOP_ID;
      end else if (word == SCRATCH_WORD) begin
        top_rdata = scratch;
      end
    end
  end

  // serve one request at a time
  assign link_start = req_seen & ~link_ack & ~waiting;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting <= 1'b0;
      link_ack <= 1'b0;
      reg_req <= '0;
      reg_write <= '0;
      port_select <= '0;
      scratch <= '0;
    end else begin
      reg_req <= '0;
      reg_write <= '0;
      if (link_ack) begin
        if (!req_seen) begin
          link_ack <= 1'b0;
        end
      end else if (waiting) begin
        if (|(reg_ack & port_select)) begin
          waiting <= 1'b0;
          link_ack <= 1'b1;
        end
      end else if (link_start) begin
        if (|port_decode) begin
          waiting <= 1'b1;
          reg_req <= port_decode;
          reg_write <= hold_write ? port_decode : '0;
          port_select <= port_decode;
        end else begin
          link_ack <= 1'b1;
          if (page == TOP_PAGE && hold_write && word == SCRATCH_WORD) begin
            scratch <= hold_wdata;
          end
        end
      end
    end
  end

  // Hold read data and error from the acknowledge until the next one, outside
  // the clk_link reset. The pclk side samples them unsynchronized once it sees
  // the acknowledge, which can still complete a read after the reset starts.
  always_ff @(posedge clk) begin
    if (rst_n && !link_ack) begin
      if (waiting && |(reg_ack & port_select)) begin
        link_rdata <= port_rdata;
        link_error <= 1'b0;
      end else if (!waiting && link_start && !(|port_decode)) begin
        link_rdata <= top_rdata;
        link_error <= page != TOP_PAGE;
      end
    end
  end

  // drive the shared bus fields with the request pulse
  always_ff @(posedge clk) begin
    if (link_start && |port_decode) begin
      reg_addr <= word;
      reg_wdata <= hold_wdata;
    end
  end

endmodule
