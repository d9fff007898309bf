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

  // follow the reset pin in test mode so that scan controls the reset
  assign rst_out_n = test_mode ? rst_pin_n : held_n;

endmodule
