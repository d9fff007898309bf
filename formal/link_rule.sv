// Link controller restart rule

module link_rule
  import lnk_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       init_valid,
  input  logic [7:0] init_type,
  input  logic       header_taken
);

  logic       link_restart;
  logic       link_active;
  logic [1:0] init_kind;
  logic       conf_req;
  logic [7:0] status;
  logic       active_q;
  logic       started;

  lnk_link_ctrl u_ctrl (
    .clk          (clk),
    .rst_n        (rst_n),
    .init_valid   (init_valid),
    .init_type    (init_type),
    .header_taken (header_taken),
    .link_restart (link_restart),
    .link_active  (link_active),
    .init_kind    (init_kind),
    .conf_req     (conf_req),
    .status       (status)
  );

  // previous cycle
  always_ff @(posedge clk) begin
    active_q <= link_active;
    started <= 1'b1;
  end

  // the link leaves LINK_ACTIVE only with a restart
  always_comb begin
    if (started && active_q && !link_active) begin
      assert (link_restart);
    end
  end

endmodule
