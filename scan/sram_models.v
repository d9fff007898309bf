// Four-state SRAM models for gate simulation

// An unknown enable, write enable or address corrupts what it may have touched
// instead of being read as false, so that an unreset control reaching a macro
// shows up as X at its outputs.

module fakeram7_64x256 (rd_out, addr_in, we_in, wd_in, clk, ce_in);
  output reg [255:0] rd_out;
  input      [5:0]   addr_in;
  input              we_in;
  input      [255:0] wd_in;
  input              clk;
  input              ce_in;

  reg [255:0] mem [0:63];
  integer row;

  always @(posedge clk) begin
    if (ce_in !== 1'b0) begin
      if (ce_in !== 1'b1 || we_in !== 1'b0) begin
        // write or possible write
        if (^addr_in === 1'bx) begin
          for (row = 0; row < 64; row = row + 1)
            mem[row] <= {256{1'bx}};
        end else if (ce_in === 1'b1 && we_in === 1'b1) begin
          mem[addr_in] <= wd_in;
        end else begin
          mem[addr_in] <= {256{1'bx}};
        end
      end
      if (ce_in !== 1'b1 || ^addr_in === 1'bx)
        rd_out <= {256{1'bx}};
      else
        rd_out <= mem[addr_in];
    end
  end
endmodule

module fakeram_256x64 (rd_out, addr_in, we_in, wd_in, clk, ce_in);
  output reg [63:0] rd_out;
  input      [7:0]  addr_in;
  input             we_in;
  input      [63:0] wd_in;
  input             clk;
  input             ce_in;

  reg [63:0] mem [0:255];
  integer row;

  always @(posedge clk) begin
    if (ce_in !== 1'b0) begin
      if (ce_in !== 1'b1 || we_in !== 1'b0) begin
        // write or possible write
        if (^addr_in === 1'bx) begin
          for (row = 0; row < 256; row = row + 1)
            mem[row] <= {64{1'bx}};
        end else if (ce_in === 1'b1 && we_in === 1'b1) begin
          mem[addr_in] <= wd_in;
        end else begin
          mem[addr_in] <= {64{1'bx}};
        end
      end
      if (ce_in !== 1'b1 || ^addr_in === 1'bx)
        rd_out <= {64{1'bx}};
      else
        rd_out <= mem[addr_in];
    end
  end
endmodule
