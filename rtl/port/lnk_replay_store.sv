// Replay store

module lnk_replay_store
  import lnk_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         restart,

  // far end's headers
  input  logic         hdr_valid,
  input  logic [7:0]   hdr_ack,
  input  logic         hdr_nak_phase,

  // flit slots
  input  logic         flush_empty,
  input  logic         send_data,
  input  logic         send_replay,
  input  logic         write_valid,
  input  logic [6:0]   write_seq,
  input  logic [135:0] write_payload,
  input  logic [16:0]  write_mask,
  output logic [135:0] replay_payload,

  // sequence and replay state
  output logic [7:0]   next_seq,
  output logic [7:0]   replay_seq,
  output logic         replay_pending,
  output logic         replaying,
  output logic         busy,
  output logic         nak_start,
  output logic         replay_done,
  output logic         echo,
  output logic         store_room,
  output logic         store_full
);

  localparam int STORE_FLITS = 128;

  // A word accepted next cycle leaves the packer by the twelfth slot from
  // now, so ready needs room for twelve more data flits.
  localparam int ROOM_LIMIT = STORE_FLITS - 12;

  typedef enum logic [1:0] {
    REPLAY_IDLE,
    REPLAY_FLUSH,
    REPLAY_SEND
  } replay_state_t;

  replay_state_t state;
  logic [7:0]    base;
  logic [7:0]    held;
  logic [7:0]    ack_step;
  logic          ack_ok;
  logic [7:0]    base_next;
  logic          nak_phase;

  logic          write_even;
  logic          write_odd;
  logic          read_even;
  logic          read_odd;
  logic          read_odd_q;
  logic [255:0]  even_rdata;
  logic [255:0]  odd_rdata;
  logic [255:0]  write_row;
  logic [152:0]  read_row;
  logic [205:0]  unused_rdata;

  // take an ack only inside the window of held flits
  assign held = next_seq - base;
  assign ack_step = hdr_ack - base + 8'd1;
  assign ack_ok = hdr_valid & (ack_step <= held);
  assign base_next = ack_ok ? hdr_ack + 8'd1 : base;

  // a NAK is a phase that differs from the echo, once per flush
  assign nak_start = hdr_valid & (hdr_nak_phase != echo) & (state != REPLAY_FLUSH);
  assign replaying = state == REPLAY_SEND;
  assign replay_pending = replaying & (replay_seq != next_seq);
  assign replay_done = replaying & ~nak_start & (replay_seq == next_seq);
  assign busy = state != REPLAY_IDLE;
  assign store_room = held <= 8'(ROOM_LIMIT);
  assign store_full = held >= 8'(STORE_FLITS);

  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      state <= REPLAY_IDLE;
      base <= '0;
      next_seq <= '0;
      replay_seq <= '0;
      nak_phase <= 1'b0;
      echo <= 1'b0;
    end else begin
      base <= base_next;
      if (send_data) begin
        next_seq <= next_seq + 8'd1;
      end
      case (state)
        REPLAY_IDLE: begin
          if (nak_start) begin
            state <= REPLAY_FLUSH;
            nak_phase <= hdr_nak_phase;
          end
        end
        REPLAY_FLUSH: begin
          if (flush_empty) begin
            state <= REPLAY_SEND;
            echo <= nak_phase;
            replay_seq <= base_next;
          end
        end
        default: begin
          if (nak_start) begin
            state <= REPLAY_FLUSH;
            nak_phase <= hdr_nak_phase;
          end else if (send_replay) begin
            replay_seq <= replay_seq + 8'd1;
          end else if (replay_seq == next_seq) begin
            state <= REPLAY_IDLE;
          end
        end
      endcase
    end
  end

  // even sequence numbers in one macro, odd in the other
  assign write_even = write_valid & ~write_seq[0];
  assign write_odd = write_valid & write_seq[0];
  assign read_even = replay_pending & ~replay_seq[0];
  assign read_odd = replay_pending & replay_seq[0];
  assign write_row = {103'h0, write_mask, write_payload};

  lnk_ram_64x256 u_ram_even (
    .clk   (clk),
    .ce    (write_even | read_even),
    .we    (write_even),
    .addr  (write_even ? write_seq[6:1] : replay_seq[6:1]),
    .wdata (write_row),
    .rdata (even_rdata)
  );

  lnk_ram_64x256 u_ram_odd (
    .clk   (clk),
    .ce    (write_odd | read_odd),
    .we    (write_odd),
    .addr  (write_odd ? write_seq[6:1] : replay_seq[6:1]),
    .wdata (write_row),
    .rdata (odd_rdata)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_odd_q <= 1'b0;
    end else begin
      read_odd_q <= replay_seq[0];
    end
  end

  assign read_row = read_odd_q ? odd_rdata[152:0] : even_rdata[152:0];
  assign unused_rdata = {odd_rdata[255:153], even_rdata[255:153]};

  // clear the install bit of every word header that starts in the flit
  always_comb begin
    replay_payload = read_row[135:0];
    for (int j = 0; j < PAYLOAD_BYTES; j++) begin
      replay_payload[133 - 8*j] = read_row[133 - 8*j] & ~read_row[136 + j];
    end
  end

endmodule
