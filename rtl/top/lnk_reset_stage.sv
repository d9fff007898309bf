// Reset retiming stage

module lnk_reset_stage (
  input  logic clk,
  input  logic rst_in_n,
  input  logic rst_pin_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic held_n;
  logic armed = 1'b0;

  // retime the synchronized reset
  always_ff @(posedge clk) begin
    held_n <= rst_in_n;
  end

  // check that each level lasts two cycles at least
  // The top times the partitions' reset over two cycles on this promise,
  // which the minimum reset length keeps. The check is armed by the first
  // reset, because a random start state can pulse for a cycle before it.
  always_ff @(posedge clk) begin
    if (!rst_in_n) begin
      armed <= 1'b1;
    end
  end

  assert property (@(posedge clk) disable iff (!armed) $changed(held_n) |=> $stable(held_n));

  // follow the reset pin in test mode so that scan controls the reset
  assign rst_out_n = test_mode ? rst_pin_n : held_n;

endmodule
