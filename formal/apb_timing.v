// APB bridge at its own clocks

module apb_timing (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         pclk,
  input  wire         presetn,
  input  wire         apb_psel,
  input  wire         apb_penable,
  input  wire         apb_pwrite,
  input  wire [11:0]  apb_paddr,
  input  wire [31:0]  apb_pwdata,
  output wire [31:0]  apb_prdata,
  output wire         apb_pready,
  output wire         apb_pslverr,
  output wire [7:0]   reg_req,
  output wire [7:0]   reg_write,
  output wire [5:0]   reg_addr,
  output wire [31:0]  reg_wdata,
  input  wire [255:0] reg_rdata
);

  wire [7:0] reg_ack;
  reg  [7:0] ack_first;
  reg  [7:0] ack_second;

  lnk_apb u_apb (
    .pclk        (pclk),
    .presetn     (presetn),
    .test_mode   (1'b0),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .clk         (clk),
    .rst_n       (rst_n),
    .reg_req     (reg_req),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata)
  );

  // A port answers two cycles after its request, and its reset clears the answer.
  always @(posedge clk) begin
    ack_first <= rst_n ? reg_req : 8'd0;
    ack_second <= rst_n ? ack_first : 8'd0;
  end

  assign reg_ack = ack_second;

  // One step is half a clk_link cycle (0.4515 ns). A pclk level lasts 11 or
  // 12 steps, which covers every phase of the 10 ns clock against clk_link.
  // presetn, once asserted, stays low for at least 44 steps (20 ns). The
  // clk_link reset comes from its synchronizer, so it rises with clk and,
  // once asserted, stays low for at least 88 steps (40 ns).
  reg       rst_n_last;
  reg [6:0] link_reset_steps;
  reg       clk_last;
  reg       pclk_last;
  reg       presetn_last;
  reg [3:0] level_steps;
  reg [5:0] reset_steps;

  always @($global_clock) begin
    clk_last <= clk;
    pclk_last <= pclk;
    presetn_last <= presetn;
    rst_n_last <= rst_n;
    if (rst_n) begin
      link_reset_steps <= 7'd0;
    end else if (link_reset_steps != 7'd127) begin
      link_reset_steps <= link_reset_steps + 7'd1;
    end
    if (pclk != pclk_last) begin
      level_steps <= 4'd1;
    end else if (level_steps != 4'd15) begin
      level_steps <= level_steps + 4'd1;
    end
    if (presetn) begin
      reset_steps <= 6'd0;
    end else if (reset_steps != 6'd63) begin
      reset_steps <= reset_steps + 6'd1;
    end
  end

  always @* begin
    assume (clk != clk_last);
    if (pclk != pclk_last) begin
      assume (level_steps >= 4'd11);
    end
    if (level_steps >= 4'd12) begin
      assume (pclk != pclk_last);
    end
    if (presetn && !presetn_last) begin
      assume (reset_steps >= 6'd44);
    end
    if (rst_n && !rst_n_last) begin
      assume (link_reset_steps >= 7'd88);
      assume (clk && !clk_last);
    end
  end

endmodule
