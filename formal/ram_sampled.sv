// SRAM sampling models

// The macro acts only on the pins that it takes at a rising edge of clk
// with ce high, and on the write row only when we is high as well. These
// registers hold exactly those values, so a miter that compares them sees
// no difference on pins that the macro ignores.
module lnk_ram_64x256 (
  input  logic         clk,
  input  logic         ce,
  input  logic         we,
  input  logic [5:0]   addr,
  input  logic [255:0] wdata,
  output logic [255:0] rdata
);

  logic         sampled_ce;
  logic         sampled_we;
  logic [5:0]   sampled_addr;
  logic [255:0] sampled_wdata;

  // take the pins at the edge
  always_ff @(posedge clk) begin
    sampled_ce <= ce;
    if (ce) begin
      sampled_we <= we;
      sampled_addr <= addr;
    end
    if (ce && we) begin
      sampled_wdata <= wdata;
    end
  end

  lnk_ram_64x256_port u_port (
    .ce    (sampled_ce),
    .we    (sampled_we),
    .addr  (sampled_addr),
    .wdata (sampled_wdata),
    .rdata (rdata)
  );

endmodule

(* blackbox *)
module lnk_ram_64x256_port (
  input  logic         ce,
  input  logic         we,
  input  logic [5:0]   addr,
  input  logic [255:0] wdata,
  output logic [255:0] rdata
);
endmodule
