// Reset stage assertion bench

module reset_stage_tb;
  logic clk = 1'b0;
  logic rst_in_n = 1'b0;
  logic rst_out_n;
  int   low_cycles;

  lnk_reset_stage dut (
    .clk       (clk),
    .rst_in_n  (rst_in_n),
    .rst_pin_n (1'b1),
    .test_mode (1'b0),
    .rst_out_n (rst_out_n)
  );

  always #1 clk = ~clk;

  // reset, then drop the synchronized reset for the given number of cycles
  initial begin
    if (!$value$plusargs("low=%d", low_cycles)) begin
      low_cycles = 3;
    end
    repeat (4) @(negedge clk);
    rst_in_n = 1'b1;
    repeat (4) @(negedge clk);
    rst_in_n = 1'b0;
    repeat (low_cycles) @(negedge clk);
    rst_in_n = 1'b1;
    repeat (6) @(negedge clk);
    $display("BENCH PASS");
    $finish;
  end
endmodule
