// Flit builder

module lnk_flit_builder
  import lnk_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         restart,

  // link control and registers
  input  logic         link_active,
  input  logic [1:0]   init_kind,
  input  logic         conf_req,
  input  logic         inject_crc_error,
  output logic         confirm_wait,

  // outgoing header fields
  input  logic [7:0]   rx_ack_seq,
  input  logic [3:0]   rx_epoch,
  input  logic         rx_nak_phase,
  input  logic         echo,

  // packer
  input  logic         packer_has_data,
  input  logic [135:0] packer_payload,
  input  logic [16:0]  packer_mask,
  output logic         send_data,

  // replay store
  input  logic         replay_pending,
  input  logic         replaying,
  input  logic         store_full,
  input  logic [7:0]   next_seq,
  input  logic [7:0]   replay_seq,
  input  logic [135:0] replay_payload,
  output logic         send_replay,
  output logic         write_valid,
  output logic [6:0]   write_seq,
  output logic [135:0] write_payload,
  output logic [16:0]  write_mask,

  // slot position and output
  output logic [11:0]  slot_count,
  output logic         skip_slot,
  output logic [191:0] phy_tx_data
);

  localparam logic [11:0] LAST_SLOT = 12'(SKIP_INTERVAL - 1);

  logic         confirm_pending;
  logic         inject_pending;
  logic         inject_seen;
  logic         send_confirm;
  logic         send_init;
  logic [1:0]   kind;
  logic [7:0]   seq;
  logic [7:0]   init_type;

  logic [23:0]  header_q;
  logic [135:0] local_q;
  logic         replay_q;
  logic         inject_q;
  logic [135:0] payload;
  logic [31:0]  crc;
  logic [191:0] flit_q;

  // choose the slot: skip, replay, data, confirm, init, idle
  assign skip_slot = slot_count == LAST_SLOT;
  assign send_replay = ~skip_slot & link_active & replay_pending;
  assign send_data = ~skip_slot & link_active & ~replaying & packer_has_data & ~store_full;
  assign send_confirm = ~skip_slot & ~send_replay & ~send_data & confirm_pending;
  assign send_init = ~skip_slot & ~send_confirm & ~link_active & (init_kind != 2'd0);

  always_comb begin
    if (skip_slot) begin
      kind = FLIT_SKIP;
    end else if (send_replay || send_data) begin
      kind = FLIT_DATA;
    end else if (send_confirm || send_init) begin
      kind = FLIT_INIT;
    end else begin
      kind = FLIT_IDLE;
    end
  end

  // restart clears next_seq one edge late, so request and acknowledge flits carry 0 themselves
  always_comb begin
    if (send_init) begin
      seq = '0;
    end else if (send_replay || (replaying && !send_data)) begin
      seq = replay_seq;
    end else begin
      seq = next_seq;
    end
  end

  always_comb begin
    if (send_confirm) begin
      init_type = INIT_CONF;
    end else if (init_kind == 2'd2) begin
      init_type = INIT_ACK;
    end else begin
      init_type = INIT_REQ;
    end
  end

  // count slots, hold a confirm until a free slot, take each error request once
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_count <= '0;
      confirm_pending <= 1'b0;
      inject_pending <= 1'b0;
      inject_seen <= 1'b0;
    end else begin
      slot_count <= slot_count + 12'd1;
      if (restart) begin
        confirm_pending <= 1'b0;
      end else if (conf_req) begin
        confirm_pending <= 1'b1;
      end else if (send_confirm) begin
        confirm_pending <= 1'b0;
      end
      inject_seen <= inject_crc_error;
      inject_pending <= inject_crc_error & ~inject_seen;
    end
  end

  assign confirm_wait = confirm_pending;

  // register the header, the local payload and the store write
  // The reset values form an init request, because the first edge after reset
  // sends them with a good CRC, and a far end would act on an idle header.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      header_q <= {FLIT_INIT, 22'h0};
      local_q <= {INIT_REQ, 128'h0};
      replay_q <= 1'b0;
      inject_q <= 1'b0;
      write_valid <= 1'b0;
      write_seq <= '0;
      write_mask <= '0;
    end else begin
      header_q <= {kind, seq, rx_ack_seq, rx_epoch, rx_nak_phase, echo};
      if (send_data) begin
        local_q <= packer_payload;
      end else if (send_confirm || send_init) begin
        local_q <= {init_type, 128'h0};
      end else begin
        local_q <= '0;
      end
      replay_q <= send_replay;
      inject_q <= inject_pending;
      write_valid <= send_data;
      write_seq <= next_seq[6:0];
      write_mask <= send_data ? packer_mask : '0;
    end
  end

  assign write_payload = local_q;

  // select the payload, then the CRC over header and payload
  assign payload = replay_q ? replay_payload : local_q;

  lnk_crc32 u_crc (
    .data ({header_q, payload}),
    .crc  (crc)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flit_q <= '0;
      phy_tx_data <= '0;
    end else begin
      flit_q <= {header_q, payload, crc ^ {31'h0, inject_q}};
      phy_tx_data <= flit_q;
    end
  end

endmodule
