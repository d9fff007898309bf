// Reset retiming stage

module lnk_reset_stage (
  input  logic clk,
  input  logic rst_in_n,
  input  logic rst_pin_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic held_n;

  // retime the synchronized reset
  always_ff @(posedge clk) begin
    held_n <= rst_in_n;
  end

  // check that each level lasts two cycles at least
  // The top times the partitions' reset over two cycles on this promise,
  // which the minimum reset length keeps.
  assert property (@(posedge clk) $changed(held_n) |=> $stable(held_n));

  // follow the reset pin in test mode so that scan controls the reset
  assign rst_out_n = test_mode ? rst_pin_n : held_n;

endmodule
