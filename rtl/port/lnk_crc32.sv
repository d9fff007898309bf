// Flit CRC-32

module lnk_crc32
  import lnk_pkg::*;
(
  input  logic [159:0] data,
  output logic [31:0]  crc
);

  // The network unrolls the MSB-first shift-and-reduce of "Design of new AB2
  // multiplier over GF(2^m) using cellular automata", section 3. Data bit k
  // adds x^(32+k) mod G and the all-ones preset adds x^160 mod G, so every
  // output bit is one balanced XOR tree over constant taps.

  logic [31:0] preset;

  // carry the preset through 160 shifts
  always_comb begin
    preset = CRC_INIT;
    for (int k = 0; k < 160; k++) begin
      preset = {preset[30:0], 1'b0} ^ (preset[31] ? CRC_POLY : 32'h0);
    end
  end

  for (genvar j = 0; j < 32; j++) begin : g_bit
    logic [159:0] taps;
    logic [31:0]  weight;

    // collect bit j of x^(32+k) mod G for every k
    always_comb begin
      weight = CRC_POLY;
      for (int k = 0; k < 160; k++) begin
        taps[k] = weight[j];
        weight = {weight[30:0], 1'b0} ^ (weight[31] ? CRC_POLY : 32'h0);
      end
    end

    assign crc[j] = preset[j] ^ (^(data & taps));
  end

endmodule
