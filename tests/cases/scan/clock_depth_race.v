// Shift race between clock branches

module clock_depth_race (clk_link, scan_en, test_mode, scan_in, scan_out);
  input clk_link;
  input scan_en;
  input test_mode;
  input [1:0] scan_in;
  output [1:0] scan_out;

  wire clock_root;
  wire clock_shallow;
  wire clock_gated;
  wire [5:0] clock_deep;
  wire launch_qn;
  wire capture_qn;
  wire capture_qn_buffered;
  wire tail_qn;
  wire [1:0] plain_qn;

  // shallow branch, one buffer
  BUFx4_ASAP7_75t_R clock_root_buffer (.A(clk_link), .Y(clock_root));
  BUFx4_ASAP7_75t_R clock_shallow_buffer (.A(clock_root), .Y(clock_shallow));

  // deep branch, a clock gate and six buffers below the same root
  ICGx1_ASAP7_75t_R clock_gate (.CLK(clock_root), .ENA(1'b0), .SE(test_mode), .GCLK(clock_gated));
  BUFx4_ASAP7_75t_R clock_deep_buffer_0 (.A(clock_gated), .Y(clock_deep[0]));
  BUFx4_ASAP7_75t_R clock_deep_buffer_1 (.A(clock_deep[0]), .Y(clock_deep[1]));
  BUFx4_ASAP7_75t_R clock_deep_buffer_2 (.A(clock_deep[1]), .Y(clock_deep[2]));
  BUFx4_ASAP7_75t_R clock_deep_buffer_3 (.A(clock_deep[2]), .Y(clock_deep[3]));
  BUFx4_ASAP7_75t_R clock_deep_buffer_4 (.A(clock_deep[3]), .Y(clock_deep[4]));
  BUFx4_ASAP7_75t_R clock_deep_buffer_5 (.A(clock_deep[4]), .Y(clock_deep[5]));

  // launch on the shallow branch, capture on the deep one, with no cell between
  SDFHx1_ASAP7_75t_R launch_reg (.CLK(clock_shallow), .D(1'b0), .SE(scan_en), .SI(scan_in[0]), .QN(launch_qn));
  SDFHx1_ASAP7_75t_R capture_reg (.CLK(clock_deep[5]), .D(1'b0), .SE(scan_en), .SI(launch_qn), .QN(capture_qn));
  BUFx2_ASAP7_75t_R scan_link_buffer (.A(capture_qn), .Y(capture_qn_buffered));
  SDFHx1_ASAP7_75t_R tail_reg (.CLK(clock_shallow), .D(1'b0), .SE(scan_en), .SI(capture_qn_buffered), .QN(tail_qn));
  BUFx2_ASAP7_75t_R scan_out_buffer (.A(tail_qn), .Y(scan_out[0]));

  // plain chain on the shallow branch
  SDFHx1_ASAP7_75t_R plain_reg_0 (.CLK(clock_shallow), .D(1'b0), .SE(scan_en), .SI(scan_in[1]), .QN(plain_qn[0]));
  SDFHx1_ASAP7_75t_R plain_reg_1 (.CLK(clock_shallow), .D(1'b0), .SE(scan_en), .SI(plain_qn[0]), .QN(plain_qn[1]));
  BUFx2_ASAP7_75t_R plain_out_buffer (.A(plain_qn[1]), .Y(scan_out[1]));
endmodule
