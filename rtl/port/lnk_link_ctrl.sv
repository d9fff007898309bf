// Link control

module lnk_link_ctrl
  import lnk_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,

  input  logic       init_valid,
  input  logic [7:0] init_type,
  input  logic       header_taken,

  output logic       link_restart,
  output logic       link_active,
  output logic [1:0] init_kind,
  output logic       conf_req,
  output logic [7:0] status
);

  typedef enum logic [1:0] {
    LINK_RESET  = 2'd0,
    LINK_INIT   = 2'd1,
    LINK_ACTIVE = 2'd2
  } link_state_t;

  localparam logic [1:0] SEND_NONE = 2'd0;
  localparam logic [1:0] SEND_REQUEST = 2'd1;
  localparam logic [1:0] SEND_ACKNOWLEDGE = 2'd2;

  // The hold-off after rst_link_n outlasts a link round trip, so that no
  // confirm or acknowledge of the previous session reaches the init exchange.
  localparam int HOLDOFF_CYCLES = 256;

  // An exchange that has not finished in this time starts again from the
  // hold-off, which ends the wait of two ends that both need a confirm.
  localparam int INIT_LIMIT = 1024;

  link_state_t state;
  logic        init_seen;
  logic        far_seen;
  logic        ack_sent;
  logic        got_request;
  logic        got_acknowledge;
  logic        got_confirm;
  logic        need_confirm;
  logic        data_taken;
  logic [8:0]  holdoff;
  logic [9:0]  init_time;

  assign got_request = init_valid && (init_type == INIT_REQ);
  assign got_acknowledge = init_valid && (init_type == INIT_ACK);
  assign got_confirm = init_valid && (init_type == INIT_CONF);

  // The restart flag resets to 1, so that the first cycle after reset
  // restarts the link like an init request does.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= LINK_RESET;
      link_restart <= 1'b1;
      init_seen <= 1'b0;
      far_seen <= 1'b0;
      ack_sent <= 1'b0;
      conf_req <= 1'b0;
      need_confirm <= 1'b0;
      data_taken <= 1'b0;
      holdoff <= '0;
      init_time <= '0;
    end else begin
      link_restart <= 1'b0;
      conf_req <= 1'b0;

      case (state)
        LINK_RESET: begin
          init_time <= '0;
          holdoff <= holdoff + 9'd1;
          if (holdoff == 9'(HOLDOFF_CYCLES - 1)) begin
            state <= LINK_INIT;
          end
        end

        LINK_INIT: begin
          data_taken <= 1'b0;
          init_time <= init_time + 10'd1;
          if (init_valid) begin
            init_seen <= 1'b1;
          end
          if (got_confirm || (got_acknowledge && !need_confirm)) begin
            far_seen <= 1'b1;
          end
          if (init_seen) begin
            ack_sent <= 1'b1;
          end
          if (init_seen && far_seen && ack_sent) begin
            state <= LINK_ACTIVE;
            need_confirm <= 1'b0;
          end else if (init_time == 10'(INIT_LIMIT - 1)) begin
            state <= LINK_RESET;
            link_restart <= 1'b1;
            holdoff <= '0;
            init_seen <= 1'b0;
            far_seen <= 1'b0;
            ack_sent <= 1'b0;
            need_confirm <= 1'b0;
          end
        end

        LINK_ACTIVE: begin
          init_time <= '0;
          if (header_taken) begin
            data_taken <= 1'b1;
          end
          if (got_request) begin
            state <= LINK_INIT;
            link_restart <= 1'b1;
            init_seen <= 1'b1;
            far_seen <= 1'b0;
            ack_sent <= 1'b0;
            need_confirm <= 1'b1;
          end else if (got_acknowledge && data_taken) begin
            state <= LINK_INIT;
            link_restart <= 1'b1;
            init_seen <= 1'b1;
            far_seen <= 1'b1;
            ack_sent <= 1'b0;
            need_confirm <= 1'b0;
          end else if (got_acknowledge) begin
            conf_req <= 1'b1;
          end
        end

        default: begin
          state <= LINK_INIT;
          link_restart <= 1'b1;
        end
      endcase
    end
  end

  // send requests until the far end is seen, then acknowledges
  always_comb begin
    if (state == LINK_ACTIVE) begin
      init_kind = SEND_NONE;
    end else if (state == LINK_INIT && init_seen) begin
      init_kind = SEND_ACKNOWLEDGE;
    end else begin
      init_kind = SEND_REQUEST;
    end
  end

  assign link_active = (state == LINK_ACTIVE);
  assign status = {6'b0, state};

endmodule
