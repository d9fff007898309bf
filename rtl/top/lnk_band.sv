// Lookup band

module lnk_band (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // lookup bus
  input  logic [7:0]   lkup_req_valid,
  input  logic [15:0]  lkup_req_op,
  input  logic [47:0]  lkup_req_set,
  input  logic [319:0] lkup_req_frame,
  input  logic [15:0]  lkup_req_way,
  input  logic [7:0]   lkup_req_perm,
  output logic [7:0]   lkup_rsp_grant,
  output logic [7:0]   lkup_rsp_hit,
  output logic [15:0]  lkup_rsp_way,
  output logic [7:0]   lkup_rsp_done,

  // copy bus
  input  logic [7:0]   cpy_rd_valid,
  input  logic [63:0]  cpy_rd_index,
  output logic [319:0] cpy_rd_frame,
  input  logic [7:0]   cpy_wr_valid,
  input  logic [63:0]  cpy_wr_index,
  input  logic [319:0] cpy_wr_frame
);

  // crossbar to banks, one lane a bank
  logic [7:0]   bank_offer;
  logic [7:0]   bank_maint;
  logic [15:0]  bank_op;
  logic [47:0]  bank_row;
  logic [319:0] bank_frame;
  logic [15:0]  bank_way;
  logic [7:0]   bank_perm;
  logic [7:0]   bank_busy;
  logic [7:0]   bank_hit;
  logic [15:0]  bank_hit_way;
  logic [7:0]   bank_done;

  lnk_xbar u_xbar (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .lkup_req_valid (lkup_req_valid),
    .lkup_req_op    (lkup_req_op),
    .lkup_req_set   (lkup_req_set),
    .lkup_req_frame (lkup_req_frame),
    .lkup_req_way   (lkup_req_way),
    .lkup_req_perm  (lkup_req_perm),
    .lkup_rsp_grant (lkup_rsp_grant),
    .lkup_rsp_hit   (lkup_rsp_hit),
    .lkup_rsp_way   (lkup_rsp_way),
    .lkup_rsp_done  (lkup_rsp_done),
    .bank_offer     (bank_offer),
    .bank_maint     (bank_maint),
    .bank_op        (bank_op),
    .bank_row       (bank_row),
    .bank_frame     (bank_frame),
    .bank_way       (bank_way),
    .bank_perm      (bank_perm),
    .bank_busy      (bank_busy),
    .bank_hit       (bank_hit),
    .bank_hit_way   (bank_hit_way),
    .bank_done      (bank_done)
  );

  // dictionary banks
  lnk_dict_bank u_bank0 (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .req_offer (bank_offer[0]),
    .req_maint (bank_maint[0]),
    .req_op    (bank_op[1:0]),
    .req_row   (bank_row[5:0]),
    .req_frame (bank_frame[39:0]),
    .req_way   (bank_way[1:0]),
    .req_perm  (bank_perm[0]),
    .busy      (bank_busy[0]),
    .rsp_hit   (bank_hit[0]),
    .rsp_way   (bank_hit_way[1:0]),
    .rsp_done  (bank_done[0])
  );

  lnk_dict_bank u_bank1 (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .req_offer (bank_offer[1]),
    .req_maint (bank_maint[1]),
    .req_op    (bank_op[3:2]),
    .req_row   (bank_row[11:6]),
    .req_frame (bank_frame[79:40]),
    .req_way   (bank_way[3:2]),
    .req_perm  (bank_perm[1]),
    .busy      (bank_busy[1]),
    .rsp_hit   (bank_hit[1]),
    .rsp_way   (bank_hit_way[3:2]),
    .rsp_done  (bank_done[1])
  );

  lnk_dict_bank u_bank2 (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .req_offer (bank_offer[2]),
    .req_maint (bank_maint[2]),
    .req_op    (bank_op[5:4]),
    .req_row   (bank_row[17:12]),
    .req_frame (bank_frame[119:80]),
    .req_way   (bank_way[5:4]),
    .req_perm  (bank_perm[2]),
    .busy      (bank_busy[2]),
    .rsp_hit   (bank_hit[2]),
    .rsp_way   (bank_hit_way[5:4]),
    .rsp_done  (bank_done[2])
  );

  lnk_dict_bank u_bank3 (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .req_offer (bank_offer[3]),
    .req_maint (bank_maint[3]),
    .req_op    (bank_op[7:6]),
    .req_row   (bank_row[23:18]),
    .req_frame (bank_frame[159:120]),
    .req_way   (bank_way[7:6]),
    .req_perm  (bank_perm[3]),
    .busy      (bank_busy[3]),
    .rsp_hit   (bank_hit[3]),
    .rsp_way   (bank_hit_way[7:6]),
    .rsp_done  (bank_done[3])
  );

  lnk_dict_bank u_bank4 (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .req_offer (bank_offer[4]),
    .req_maint (bank_maint[4]),
    .req_op    (bank_op[9:8]),
    .req_row   (bank_row[29:24]),
    .req_frame (bank_frame[199:160]),
    .req_way   (bank_way[9:8]),
    .req_perm  (bank_perm[4]),
    .busy      (bank_busy[4]),
    .rsp_hit   (bank_hit[4]),
    .rsp_way   (bank_hit_way[9:8]),
    .rsp_done  (bank_done[4])
  );

  lnk_dict_bank u_bank5 (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .req_offer (bank_offer[5]),
    .req_maint (bank_maint[5]),
    .req_op    (bank_op[11:10]),
    .req_row   (bank_row[35:30]),
    .req_frame (bank_frame[239:200]),
    .req_way   (bank_way[11:10]),
    .req_perm  (bank_perm[5]),
    .busy      (bank_busy[5]),
    .rsp_hit   (bank_hit[5]),
    .rsp_way   (bank_hit_way[11:10]),
    .rsp_done  (bank_done[5])
  );

  lnk_dict_bank u_bank6 (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .req_offer (bank_offer[6]),
    .req_maint (bank_maint[6]),
    .req_op    (bank_op[13:12]),
    .req_row   (bank_row[41:36]),
    .req_frame (bank_frame[279:240]),
    .req_way   (bank_way[13:12]),
    .req_perm  (bank_perm[6]),
    .busy      (bank_busy[6]),
    .rsp_hit   (bank_hit[6]),
    .rsp_way   (bank_hit_way[13:12]),
    .rsp_done  (bank_done[6])
  );

  lnk_dict_bank u_bank7 (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .req_offer (bank_offer[7]),
    .req_maint (bank_maint[7]),
    .req_op    (bank_op[15:14]),
    .req_row   (bank_row[47:42]),
    .req_frame (bank_frame[319:280]),
    .req_way   (bank_way[15:14]),
    .req_perm  (bank_perm[7]),
    .busy      (bank_busy[7]),
    .rsp_hit   (bank_hit[7]),
    .rsp_way   (bank_hit_way[15:14]),
    .rsp_done  (bank_done[7])
  );

  // committed copies, one a port
  lnk_copy_bank u_copy0 (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .rd_valid (cpy_rd_valid[0]),
    .rd_index (cpy_rd_index[7:0]),
    .rd_frame (cpy_rd_frame[39:0]),
    .wr_valid (cpy_wr_valid[0]),
    .wr_index (cpy_wr_index[7:0]),
    .wr_frame (cpy_wr_frame[39:0])
  );

  lnk_copy_bank u_copy1 (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .rd_valid (cpy_rd_valid[1]),
    .rd_index (cpy_rd_index[15:8]),
    .rd_frame (cpy_rd_frame[79:40]),
    .wr_valid (cpy_wr_valid[1]),
    .wr_index (cpy_wr_index[15:8]),
    .wr_frame (cpy_wr_frame[79:40])
  );

  lnk_copy_bank u_copy2 (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .rd_valid (cpy_rd_valid[2]),
    .rd_index (cpy_rd_index[23:16]),
    .rd_frame (cpy_rd_frame[119:80]),
    .wr_valid (cpy_wr_valid[2]),
    .wr_index (cpy_wr_index[23:16]),
    .wr_frame (cpy_wr_frame[119:80])
  );

  lnk_copy_bank u_copy3 (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .rd_valid (cpy_rd_valid[3]),
    .rd_index (cpy_rd_index[31:24]),
    .rd_frame (cpy_rd_frame[159:120]),
    .wr_valid (cpy_wr_valid[3]),
    .wr_index (cpy_wr_index[31:24]),
    .wr_frame (cpy_wr_frame[159:120])
  );

  lnk_copy_bank u_copy4 (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .rd_valid (cpy_rd_valid[4]),
    .rd_index (cpy_rd_index[39:32]),
    .rd_frame (cpy_rd_frame[199:160]),
    .wr_valid (cpy_wr_valid[4]),
    .wr_index (cpy_wr_index[39:32]),
    .wr_frame (cpy_wr_frame[199:160])
  );

  lnk_copy_bank u_copy5 (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .rd_valid (cpy_rd_valid[5]),
    .rd_index (cpy_rd_index[47:40]),
    .rd_frame (cpy_rd_frame[239:200]),
    .wr_valid (cpy_wr_valid[5]),
    .wr_index (cpy_wr_index[47:40]),
    .wr_frame (cpy_wr_frame[239:200])
  );

  lnk_copy_bank u_copy6 (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .rd_valid (cpy_rd_valid[6]),
    .rd_index (cpy_rd_index[55:48]),
    .rd_frame (cpy_rd_frame[279:240]),
    .wr_valid (cpy_wr_valid[6]),
    .wr_index (cpy_wr_index[55:48]),
    .wr_frame (cpy_wr_frame[279:240])
  );

  lnk_copy_bank u_copy7 (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .rd_valid (cpy_rd_valid[7]),
    .rd_index (cpy_rd_index[63:56]),
    .rd_frame (cpy_rd_frame[319:280]),
    .wr_valid (cpy_wr_valid[7]),
    .wr_index (cpy_wr_index[63:56]),
    .wr_frame (cpy_wr_frame[319:280])
  );

endmodule
