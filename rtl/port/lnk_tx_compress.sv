// Transmit compress stage

module lnk_tx_compress
  import lnk_pkg::*;
#(
  parameter int ENTRY_BITS = 4
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  restart,
  input  logic                  compress_enable,

  // delay line tail
  input  logic                  word_valid,
  input  logic [191:0]          word_data,
  input  logic                  word_lookup,
  input  logic                  word_perm,
  input  logic                  op_valid,
  input  logic                  op_clear,
  input  logic [5:0]            op_id,

  // lookup response
  input  logic                  lkup_rsp_grant,
  input  logic                  lkup_rsp_hit,
  input  logic [1:0]            lkup_rsp_way,
  input  logic                  lkup_rsp_done,

  // pending table
  output logic [5:0]            check_set,
  output logic [1:0]            check_way,
  input  logic                  listed,
  output logic                  perm_return,
  output logic                  install_valid,
  input  logic                  install_live,
  input  logic [3:0]            open_epoch,
  output logic                  inv_done_valid,
  output logic [ENTRY_BITS-1:0] inv_done_entry,
  output logic                  inv_done,

  // row clears
  output logic                  clear_done,
  output logic [5:0]            clear_row,

  // link word to the packer
  output logic                  link_valid,
  output logic [207:0]          link_word,
  output logic                  link_short,

  // events
  output logic                  compressed_event,
  output logic                  install_event,
  output logic                  lookup_won_event
);

  logic         rsp_grant;
  logic         rsp_hit;
  logic [1:0]   rsp_way;
  logic         rsp_done;

  logic         won;
  logic         compress;
  logic         install_bit;
  logic [1:0]   kind;
  logic [15:0]  header;
  logic [191:0] body;
  logic         link_clk;

  // capture the response beside the band-facing pins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_grant <= 1'b0;
      rsp_hit <= 1'b0;
      rsp_way <= '0;
      rsp_done <= 1'b0;
    end else begin
      rsp_grant <= lkup_rsp_grant;
      rsp_hit <= lkup_rsp_hit;
      rsp_way <= lkup_rsp_way;
      rsp_done <= lkup_rsp_done;
    end
  end

  // judge the lookup against the pending table
  assign check_set = word_data[FRAME_LSB +: SET_BITS];
  assign check_way = rsp_way;
  assign won = word_valid & word_lookup & rsp_grant;
  assign compress = won & rsp_hit & ~listed & compress_enable;
  assign install_valid = won & ~rsp_hit & rsp_done & word_perm;
  assign install_bit = install_valid & install_live;
  assign perm_return = word_valid & word_perm;

  // report maintenance results
  assign inv_done_valid = op_valid & ~op_clear;
  assign inv_done_entry = op_id[ENTRY_BITS-1:0];
  assign inv_done = rsp_done;
  assign clear_done = op_valid & op_clear & rsp_done;
  assign clear_row = op_id;

  // build the word header and body
  always_comb begin
    if (!word_data[NET_REQUEST_BIT]) begin
      kind = WORD_RESPONSE;
    end else if (compress) begin
      kind = WORD_COMPRESSED;
    end else begin
      kind = WORD_REQUEST;
    end
  end

  assign header = {kind, install_bit, 1'b0, install_bit ? open_epoch : 4'h0,
                   install_bit ? {check_set, check_way} : 8'h00};

  assign body = compress ? {word_data[191:ADDR_BITS], check_set, check_way, word_data[FRAME_LSB-1:0], 32'h0}
                         : word_data;

  lnk_icg u_link_gate (
    .clk     (clk),
    .enable  (word_valid),
    .scan_en (scan_en),
    .gclk    (link_clk)
  );

  always_ff @(posedge link_clk) begin
    link_word <= {header, body};
    link_short <= compress;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      link_valid <= 1'b0;
    end else begin
      link_valid <= word_valid;
    end
  end

  assign compressed_event = compress;
  assign install_event = install_bit;
  assign lookup_won_event = won;

endmodule
