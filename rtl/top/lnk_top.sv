// Link layer top

module lnk_top
  import lnk_pkg::*;
(
  input  logic         clk_link,
  input  logic         rst_link_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [33:0]  scan_in,
  output logic [33:0]  scan_out,

  // APB
  input  logic         pclk,
  input  logic         presetn,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  // port 0
  input  logic         net0_tx_valid,
  output logic         net0_tx_ready,
  input  logic [191:0] net0_tx_data,
  output logic         net0_rx_valid,
  input  logic         net0_rx_ready,
  output logic [191:0] net0_rx_data,
  output logic [191:0] phy0_tx_data,
  input  logic         clk_rx0,
  input  logic         rst_rx0_n,
  input  logic         phy0_rx_valid,
  input  logic [191:0] phy0_rx_data,

  // port 1
  input  logic         net1_tx_valid,
  output logic         net1_tx_ready,
  input  logic [191:0] net1_tx_data,
  output logic         net1_rx_valid,
  input  logic         net1_rx_ready,
  output logic [191:0] net1_rx_data,
  output logic [191:0] phy1_tx_data,
  input  logic         clk_rx1,
  input  logic         rst_rx1_n,
  input  logic         phy1_rx_valid,
  input  logic [191:0] phy1_rx_data,

  // port 2
  input  logic         net2_tx_valid,
  output logic         net2_tx_ready,
  input  logic [191:0] net2_tx_data,
  output logic         net2_rx_valid,
  input  logic         net2_rx_ready,
  output logic [191:0] net2_rx_data,
  output logic [191:0] phy2_tx_data,
  input  logic         clk_rx2,
  input  logic         rst_rx2_n,
  input  logic         phy2_rx_valid,
  input  logic [191:0] phy2_rx_data,

  // port 3
  input  logic         net3_tx_valid,
  output logic         net3_tx_ready,
  input  logic [191:0] net3_tx_data,
  output logic         net3_rx_valid,
  input  logic         net3_rx_ready,
  output logic [191:0] net3_rx_data,
  output logic [191:0] phy3_tx_data,
  input  logic         clk_rx3,
  input  logic         rst_rx3_n,
  input  logic         phy3_rx_valid,
  input  logic [191:0] phy3_rx_data,

  // port 4
  input  logic         net4_tx_valid,
  output logic         net4_tx_ready,
  input  logic [191:0] net4_tx_data,
  output logic         net4_rx_valid,
  input  logic         net4_rx_ready,
  output logic [191:0] net4_rx_data,
  output logic [191:0] phy4_tx_data,
  input  logic         clk_rx4,
  input  logic         rst_rx4_n,
  input  logic         phy4_rx_valid,
  input  logic [191:0] phy4_rx_data,

  // port 5
  input  logic         net5_tx_valid,
  output logic         net5_tx_ready,
  input  logic [191:0] net5_tx_data,
  output logic         net5_rx_valid,
  input  logic         net5_rx_ready,
  output logic [191:0] net5_rx_data,
  output logic [191:0] phy5_tx_data,
  input  logic         clk_rx5,
  input  logic         rst_rx5_n,
  input  logic         phy5_rx_valid,
  input  logic [191:0] phy5_rx_data,

  // port 6
  input  logic         net6_tx_valid,
  output logic         net6_tx_ready,
  input  logic [191:0] net6_tx_data,
  output logic         net6_rx_valid,
  input  logic         net6_rx_ready,
  output logic [191:0] net6_rx_data,
  output logic [191:0] phy6_tx_data,
  input  logic         clk_rx6,
  input  logic         rst_rx6_n,
  input  logic         phy6_rx_valid,
  input  logic [191:0] phy6_rx_data,

  // port 7
  input  logic         net7_tx_valid,
  output logic         net7_tx_ready,
  input  logic [191:0] net7_tx_data,
  output logic         net7_rx_valid,
  input  logic         net7_rx_ready,
  output logic [191:0] net7_rx_data,
  output logic [191:0] phy7_tx_data,
  input  logic         clk_rx7,
  input  logic         rst_rx7_n,
  input  logic         phy7_rx_valid,
  input  logic [191:0] phy7_rx_data
);

  logic       link_rst_n;
  logic [7:0] port_rst_n;

  // lookup and copy buses, one lane a port
  logic [7:0]   lkup_req_valid;
  logic [15:0]  lkup_req_op;
  logic [47:0]  lkup_req_set;
  logic [319:0] lkup_req_frame;
  logic [15:0]  lkup_req_way;
  logic [7:0]   lkup_req_perm;
  logic [7:0]   lkup_rsp_grant;
  logic [7:0]   lkup_rsp_hit;
  logic [15:0]  lkup_rsp_way;
  logic [7:0]   lkup_rsp_done;
  logic [7:0]   cpy_rd_valid;
  logic [63:0]  cpy_rd_index;
  logic [319:0] cpy_rd_frame;
  logic [7:0]   cpy_wr_valid;
  logic [63:0]  cpy_wr_index;
  logic [319:0] cpy_wr_frame;

  // register buses
  logic [7:0]   reg_req;
  logic [7:0]   reg_write;
  logic [5:0]   reg_addr;
  logic [31:0]  reg_wdata;
  logic [7:0]   reg_ack;
  logic [255:0] reg_rdata;

  // release reset
  lnk_reset_sync u_link_reset (
    .clk       (clk_link),
    .rst_in_n  (rst_link_n),
    .test_mode (test_mode),
    .rst_out_n (link_rst_n)
  );

  // retime the link reset for each partition
  // Each partition takes its link reset from a register of its own, so the
  // wire to the far partitions is timed against clk_link rather than bounded
  // from the pin.
  for (genvar p = 0; p < 8; p++) begin : g_port_reset
    lnk_reset_stage u_stage (
      .clk       (clk_link),
      .rst_in_n  (link_rst_n),
      .rst_pin_n (rst_link_n),
      .test_mode (test_mode),
      .rst_out_n (port_rst_n[p])
    );
  end

  lnk_band u_band (
    .clk            (clk_link),
    .rst_n          (link_rst_n),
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
    .cpy_rd_valid   (cpy_rd_valid),
    .cpy_rd_index   (cpy_rd_index),
    .cpy_rd_frame   (cpy_rd_frame),
    .cpy_wr_valid   (cpy_wr_valid),
    .cpy_wr_index   (cpy_wr_index),
    .cpy_wr_frame   (cpy_wr_frame)
  );

  lnk_apb u_apb (
    .pclk        (pclk),
    .presetn     (presetn),
    .test_mode   (test_mode),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .clk         (clk_link),
    .rst_n       (link_rst_n),
    .reg_req     (reg_req),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata)
  );

  lnk_port u_port0 (
    .clk_link       (clk_link),
    .rst_link_n     (port_rst_n[0]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[3:0]),
    .scan_out       (scan_out[3:0]),
    .net_tx_valid   (net0_tx_valid),
    .net_tx_ready   (net0_tx_ready),
    .net_tx_data    (net0_tx_data),
    .net_rx_valid   (net0_rx_valid),
    .net_rx_ready   (net0_rx_ready),
    .net_rx_data    (net0_rx_data),
    .phy_tx_data    (phy0_tx_data),
    .clk_rx         (clk_rx0),
    .rst_rx_n       (rst_rx0_n),
    .phy_rx_valid   (phy0_rx_valid),
    .phy_rx_data    (phy0_rx_data),
    .lkup_req_valid (lkup_req_valid[0]),
    .lkup_req_op    (lkup_req_op[1:0]),
    .lkup_req_set   (lkup_req_set[5:0]),
    .lkup_req_frame (lkup_req_frame[39:0]),
    .lkup_req_way   (lkup_req_way[1:0]),
    .lkup_req_perm  (lkup_req_perm[0]),
    .lkup_rsp_grant (lkup_rsp_grant[0]),
    .lkup_rsp_hit   (lkup_rsp_hit[0]),
    .lkup_rsp_way   (lkup_rsp_way[1:0]),
    .lkup_rsp_done  (lkup_rsp_done[0]),
    .cpy_rd_valid   (cpy_rd_valid[0]),
    .cpy_rd_index   (cpy_rd_index[7:0]),
    .cpy_rd_frame   (cpy_rd_frame[39:0]),
    .cpy_wr_valid   (cpy_wr_valid[0]),
    .cpy_wr_index   (cpy_wr_index[7:0]),
    .cpy_wr_frame   (cpy_wr_frame[39:0]),
    .reg_req        (reg_req[0]),
    .reg_write      (reg_write[0]),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack[0]),
    .reg_rdata      (reg_rdata[31:0])
  );

  lnk_port u_port1 (
    .clk_link       (clk_link),
    .rst_link_n     (port_rst_n[1]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[7:4]),
    .scan_out       (scan_out[7:4]),
    .net_tx_valid   (net1_tx_valid),
    .net_tx_ready   (net1_tx_ready),
    .net_tx_data    (net1_tx_data),
    .net_rx_valid   (net1_rx_valid),
    .net_rx_ready   (net1_rx_ready),
    .net_rx_data    (net1_rx_data),
    .phy_tx_data    (phy1_tx_data),
    .clk_rx         (clk_rx1),
    .rst_rx_n       (rst_rx1_n),
    .phy_rx_valid   (phy1_rx_valid),
    .phy_rx_data    (phy1_rx_data),
    .lkup_req_valid (lkup_req_valid[1]),
    .lkup_req_op    (lkup_req_op[3:2]),
    .lkup_req_set   (lkup_req_set[11:6]),
    .lkup_req_frame (lkup_req_frame[79:40]),
    .lkup_req_way   (lkup_req_way[3:2]),
    .lkup_req_perm  (lkup_req_perm[1]),
    .lkup_rsp_grant (lkup_rsp_grant[1]),
    .lkup_rsp_hit   (lkup_rsp_hit[1]),
    .lkup_rsp_way   (lkup_rsp_way[3:2]),
    .lkup_rsp_done  (lkup_rsp_done[1]),
    .cpy_rd_valid   (cpy_rd_valid[1]),
    .cpy_rd_index   (cpy_rd_index[15:8]),
    .cpy_rd_frame   (cpy_rd_frame[79:40]),
    .cpy_wr_valid   (cpy_wr_valid[1]),
    .cpy_wr_index   (cpy_wr_index[15:8]),
    .cpy_wr_frame   (cpy_wr_frame[79:40]),
    .reg_req        (reg_req[1]),
    .reg_write      (reg_write[1]),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack[1]),
    .reg_rdata      (reg_rdata[63:32])
  );

  lnk_port u_port2 (
    .clk_link       (clk_link),
    .rst_link_n     (port_rst_n[2]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[11:8]),
    .scan_out       (scan_out[11:8]),
    .net_tx_valid   (net2_tx_valid),
    .net_tx_ready   (net2_tx_ready),
    .net_tx_data    (net2_tx_data),
    .net_rx_valid   (net2_rx_valid),
    .net_rx_ready   (net2_rx_ready),
    .net_rx_data    (net2_rx_data),
    .phy_tx_data    (phy2_tx_data),
    .clk_rx         (clk_rx2),
    .rst_rx_n       (rst_rx2_n),
    .phy_rx_valid   (phy2_rx_valid),
    .phy_rx_data    (phy2_rx_data),
    .lkup_req_valid (lkup_req_valid[2]),
    .lkup_req_op    (lkup_req_op[5:4]),
    .lkup_req_set   (lkup_req_set[17:12]),
    .lkup_req_frame (lkup_req_frame[119:80]),
    .lkup_req_way   (lkup_req_way[5:4]),
    .lkup_req_perm  (lkup_req_perm[2]),
    .lkup_rsp_grant (lkup_rsp_grant[2]),
    .lkup_rsp_hit   (lkup_rsp_hit[2]),
    .lkup_rsp_way   (lkup_rsp_way[5:4]),
    .lkup_rsp_done  (lkup_rsp_done[2]),
    .cpy_rd_valid   (cpy_rd_valid[2]),
    .cpy_rd_index   (cpy_rd_index[23:16]),
    .cpy_rd_frame   (cpy_rd_frame[119:80]),
    .cpy_wr_valid   (cpy_wr_valid[2]),
    .cpy_wr_index   (cpy_wr_index[23:16]),
    .cpy_wr_frame   (cpy_wr_frame[119:80]),
    .reg_req        (reg_req[2]),
    .reg_write      (reg_write[2]),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack[2]),
    .reg_rdata      (reg_rdata[95:64])
  );

  lnk_port u_port3 (
    .clk_link       (clk_link),
    .rst_link_n     (port_rst_n[3]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[15:12]),
    .scan_out       (scan_out[15:12]),
    .net_tx_valid   (net3_tx_valid),
    .net_tx_ready   (net3_tx_ready),
    .net_tx_data    (net3_tx_data),
    .net_rx_valid   (net3_rx_valid),
    .net_rx_ready   (net3_rx_ready),
    .net_rx_data    (net3_rx_data),
    .phy_tx_data    (phy3_tx_data),
    .clk_rx         (clk_rx3),
    .rst_rx_n       (rst_rx3_n),
    .phy_rx_valid   (phy3_rx_valid),
    .phy_rx_data    (phy3_rx_data),
    .lkup_req_valid (lkup_req_valid[3]),
    .lkup_req_op    (lkup_req_op[7:6]),
    .lkup_req_set   (lkup_req_set[23:18]),
    .lkup_req_frame (lkup_req_frame[159:120]),
    .lkup_req_way   (lkup_req_way[7:6]),
    .lkup_req_perm  (lkup_req_perm[3]),
    .lkup_rsp_grant (lkup_rsp_grant[3]),
    .lkup_rsp_hit   (lkup_rsp_hit[3]),
    .lkup_rsp_way   (lkup_rsp_way[7:6]),
    .lkup_rsp_done  (lkup_rsp_done[3]),
    .cpy_rd_valid   (cpy_rd_valid[3]),
    .cpy_rd_index   (cpy_rd_index[31:24]),
    .cpy_rd_frame   (cpy_rd_frame[159:120]),
    .cpy_wr_valid   (cpy_wr_valid[3]),
    .cpy_wr_index   (cpy_wr_index[31:24]),
    .cpy_wr_frame   (cpy_wr_frame[159:120]),
    .reg_req        (reg_req[3]),
    .reg_write      (reg_write[3]),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack[3]),
    .reg_rdata      (reg_rdata[127:96])
  );

  lnk_port u_port4 (
    .clk_link       (clk_link),
    .rst_link_n     (port_rst_n[4]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[19:16]),
    .scan_out       (scan_out[19:16]),
    .net_tx_valid   (net4_tx_valid),
    .net_tx_ready   (net4_tx_ready),
    .net_tx_data    (net4_tx_data),
    .net_rx_valid   (net4_rx_valid),
    .net_rx_ready   (net4_rx_ready),
    .net_rx_data    (net4_rx_data),
    .phy_tx_data    (phy4_tx_data),
    .clk_rx         (clk_rx4),
    .rst_rx_n       (rst_rx4_n),
    .phy_rx_valid   (phy4_rx_valid),
    .phy_rx_data    (phy4_rx_data),
    .lkup_req_valid (lkup_req_valid[4]),
    .lkup_req_op    (lkup_req_op[9:8]),
    .lkup_req_set   (lkup_req_set[29:24]),
    .lkup_req_frame (lkup_req_frame[199:160]),
    .lkup_req_way   (lkup_req_way[9:8]),
    .lkup_req_perm  (lkup_req_perm[4]),
    .lkup_rsp_grant (lkup_rsp_grant[4]),
    .lkup_rsp_hit   (lkup_rsp_hit[4]),
    .lkup_rsp_way   (lkup_rsp_way[9:8]),
    .lkup_rsp_done  (lkup_rsp_done[4]),
    .cpy_rd_valid   (cpy_rd_valid[4]),
    .cpy_rd_index   (cpy_rd_index[39:32]),
    .cpy_rd_frame   (cpy_rd_frame[199:160]),
    .cpy_wr_valid   (cpy_wr_valid[4]),
    .cpy_wr_index   (cpy_wr_index[39:32]),
    .cpy_wr_frame   (cpy_wr_frame[199:160]),
    .reg_req        (reg_req[4]),
    .reg_write      (reg_write[4]),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack[4]),
    .reg_rdata      (reg_rdata[159:128])
  );

  lnk_port u_port5 (
    .clk_link       (clk_link),
    .rst_link_n     (port_rst_n[5]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[23:20]),
    .scan_out       (scan_out[23:20]),
    .net_tx_valid   (net5_tx_valid),
    .net_tx_ready   (net5_tx_ready),
    .net_tx_data    (net5_tx_data),
    .net_rx_valid   (net5_rx_valid),
    .net_rx_ready   (net5_rx_ready),
    .net_rx_data    (net5_rx_data),
    .phy_tx_data    (phy5_tx_data),
    .clk_rx         (clk_rx5),
    .rst_rx_n       (rst_rx5_n),
    .phy_rx_valid   (phy5_rx_valid),
    .phy_rx_data    (phy5_rx_data),
    .lkup_req_valid (lkup_req_valid[5]),
    .lkup_req_op    (lkup_req_op[11:10]),
    .lkup_req_set   (lkup_req_set[35:30]),
    .lkup_req_frame (lkup_req_frame[239:200]),
    .lkup_req_way   (lkup_req_way[11:10]),
    .lkup_req_perm  (lkup_req_perm[5]),
    .lkup_rsp_grant (lkup_rsp_grant[5]),
    .lkup_rsp_hit   (lkup_rsp_hit[5]),
    .lkup_rsp_way   (lkup_rsp_way[11:10]),
    .lkup_rsp_done  (lkup_rsp_done[5]),
    .cpy_rd_valid   (cpy_rd_valid[5]),
    .cpy_rd_index   (cpy_rd_index[47:40]),
    .cpy_rd_frame   (cpy_rd_frame[239:200]),
    .cpy_wr_valid   (cpy_wr_valid[5]),
    .cpy_wr_index   (cpy_wr_index[47:40]),
    .cpy_wr_frame   (cpy_wr_frame[239:200]),
    .reg_req        (reg_req[5]),
    .reg_write      (reg_write[5]),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack[5]),
    .reg_rdata      (reg_rdata[191:160])
  );

  lnk_port u_port6 (
    .clk_link       (clk_link),
    .rst_link_n     (port_rst_n[6]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[27:24]),
    .scan_out       (scan_out[27:24]),
    .net_tx_valid   (net6_tx_valid),
    .net_tx_ready   (net6_tx_ready),
    .net_tx_data    (net6_tx_data),
    .net_rx_valid   (net6_rx_valid),
    .net_rx_ready   (net6_rx_ready),
    .net_rx_data    (net6_rx_data),
    .phy_tx_data    (phy6_tx_data),
    .clk_rx         (clk_rx6),
    .rst_rx_n       (rst_rx6_n),
    .phy_rx_valid   (phy6_rx_valid),
    .phy_rx_data    (phy6_rx_data),
    .lkup_req_valid (lkup_req_valid[6]),
    .lkup_req_op    (lkup_req_op[13:12]),
    .lkup_req_set   (lkup_req_set[41:36]),
    .lkup_req_frame (lkup_req_frame[279:240]),
    .lkup_req_way   (lkup_req_way[13:12]),
    .lkup_req_perm  (lkup_req_perm[6]),
    .lkup_rsp_grant (lkup_rsp_grant[6]),
    .lkup_rsp_hit   (lkup_rsp_hit[6]),
    .lkup_rsp_way   (lkup_rsp_way[13:12]),
    .lkup_rsp_done  (lkup_rsp_done[6]),
    .cpy_rd_valid   (cpy_rd_valid[6]),
    .cpy_rd_index   (cpy_rd_index[55:48]),
    .cpy_rd_frame   (cpy_rd_frame[279:240]),
    .cpy_wr_valid   (cpy_wr_valid[6]),
    .cpy_wr_index   (cpy_wr_index[55:48]),
    .cpy_wr_frame   (cpy_wr_frame[279:240]),
    .reg_req        (reg_req[6]),
    .reg_write      (reg_write[6]),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack[6]),
    .reg_rdata      (reg_rdata[223:192])
  );

  lnk_port u_port7 (
    .clk_link       (clk_link),
    .rst_link_n     (port_rst_n[7]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[31:28]),
    .scan_out       (scan_out[31:28]),
    .net_tx_valid   (net7_tx_valid),
    .net_tx_ready   (net7_tx_ready),
    .net_tx_data    (net7_tx_data),
    .net_rx_valid   (net7_rx_valid),
    .net_rx_ready   (net7_rx_ready),
    .net_rx_data    (net7_rx_data),
    .phy_tx_data    (phy7_tx_data),
    .clk_rx         (clk_rx7),
    .rst_rx_n       (rst_rx7_n),
    .phy_rx_valid   (phy7_rx_valid),
    .phy_rx_data    (phy7_rx_data),
    .lkup_req_valid (lkup_req_valid[7]),
    .lkup_req_op    (lkup_req_op[15:14]),
    .lkup_req_set   (lkup_req_set[47:42]),
    .lkup_req_frame (lkup_req_frame[319:280]),
    .lkup_req_way   (lkup_req_way[15:14]),
    .lkup_req_perm  (lkup_req_perm[7]),
    .lkup_rsp_grant (lkup_rsp_grant[7]),
    .lkup_rsp_hit   (lkup_rsp_hit[7]),
    .lkup_rsp_way   (lkup_rsp_way[15:14]),
    .lkup_rsp_done  (lkup_rsp_done[7]),
    .cpy_rd_valid   (cpy_rd_valid[7]),
    .cpy_rd_index   (cpy_rd_index[63:56]),
    .cpy_rd_frame   (cpy_rd_frame[319:280]),
    .cpy_wr_valid   (cpy_wr_valid[7]),
    .cpy_wr_index   (cpy_wr_index[63:56]),
    .cpy_wr_frame   (cpy_wr_frame[319:280]),
    .reg_req        (reg_req[7]),
    .reg_write      (reg_write[7]),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack[7]),
    .reg_rdata      (reg_rdata[255:224])
  );

  // stitched after synthesis
  assign scan_out[33:32] = 2'b00;

endmodule
