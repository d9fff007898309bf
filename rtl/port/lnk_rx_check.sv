// Receive check and link state

module lnk_rx_check
  import lnk_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic                    flit_valid,
  input  logic [FLIT_BITS-1:0]    flit_data,

  input  logic                    link_restart,
  input  logic                    link_active,

  // unpacker
  input  logic                    word_ends,
  input  logic                    queue_room,
  input  logic                    end_commit,
  output logic                    data_flit,
  output logic                    accept,
  output logic                    rewind,
  output logic [PAYLOAD_BITS-1:0] payload,
  output logic [EPOCH_BITS-1:0]   committed_epoch,

  // outgoing header fields
  output logic [SEQ_BITS-1:0]     rx_ack_seq,
  output logic [EPOCH_BITS-1:0]   rx_epoch,
  output logic                    rx_nak_phase,

  // far end header fields
  output logic                    hdr_valid,
  output logic [SEQ_BITS-1:0]     hdr_ack,
  output logic [EPOCH_BITS-1:0]   hdr_epoch,
  output logic                    hdr_nak_phase,

  output logic                    init_valid,
  output logic [7:0]              init_type,

  // events
  output logic                    crc_error,
  output logic                    nak_started,
  output logic                    queue_refused,
  output logic                    waiting
);

  logic [HEADER_BITS-1:0]  flit_header;
  logic [CRC_BITS-1:0]     computed_crc;
  logic [CRC_BITS-1:0]     syndrome;
  logic [SEQ_BITS-1:0]     expected_seq;

  // second check cycle
  logic                    check_valid;
  logic [HEADER_BITS-1:0]  check_header;
  logic [CRC_BITS-1:0]     check_syndrome;
  logic                    check_seq_is_expected;
  logic                    check_seq_is_next;
  logic                    advanced;

  logic                    last_echo;
  logic                    crc_good;
  logic [1:0]              kind;
  logic                    seq_match;
  logic                    header_source;
  logic                    far_echo;
  logic                    waiting_now;
  logic                    in_order;

  // compute the CRC syndrome and sequence compares
  assign flit_header = flit_data[HEADER_MSB -: HEADER_BITS];

  lnk_crc32 u_crc (
    .data (flit_data[FLIT_BITS-1:CRC_BITS]),
    .crc  (computed_crc)
  );

  assign syndrome = computed_crc ^ flit_data[CRC_BITS-1:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_valid <= 1'b0;
    end else begin
      check_valid <= flit_valid;
    end
  end

  always_ff @(posedge clk) begin
    check_header <= flit_header;
    payload <= flit_data[PAYLOAD_MSB -: PAYLOAD_BITS];
    check_syndrome <= syndrome;
    check_seq_is_expected <= (flit_header[HDR_SEQ_LSB +: SEQ_BITS] == expected_seq);
    check_seq_is_next <= (flit_header[HDR_SEQ_LSB +: SEQ_BITS] == expected_seq + 1'b1);
  end

  // decide on the flit in the second check cycle
  assign crc_good = (check_syndrome == '0);
  assign kind = check_header[HDR_KIND_LSB +: 2];
  assign seq_match = advanced ? check_seq_is_next : check_seq_is_expected;
  assign data_flit = check_valid && (kind == FLIT_DATA);

  assign header_source = check_valid && crc_good && ((kind == FLIT_DATA) || (kind == FLIT_IDLE)) && link_active && !link_restart;
  assign far_echo = header_source ? check_header[HDR_ECHO] : last_echo;
  assign waiting_now = (far_echo != rx_nak_phase);
  assign in_order = header_source && !waiting_now && seq_match;

  assign queue_refused = in_order && (kind == FLIT_DATA) && word_ends && !queue_room;
  assign accept = in_order && (kind == FLIT_DATA) && !(word_ends && !queue_room);

  // start a NAK on an error, a refused data flit or an idle flit out of order
  always_comb begin
    rewind = 1'b0;
    if (check_valid && link_active && !link_restart && !waiting_now) begin
      if (!crc_good) begin
        rewind = 1'b1;
      end else if (header_source && (kind == FLIT_DATA) && !accept) begin
        rewind = 1'b1;
      end else if (header_source && (kind == FLIT_IDLE) && !seq_match) begin
        rewind = 1'b1;
      end
    end
  end

  assign crc_error = check_valid && !crc_good;
  assign nak_started = rewind;

  // update the receiver state
  always_ff @(posedge clk) begin
    if (!rst_n || link_restart) begin
      expected_seq <= '0;
      rx_ack_seq <= '1;
      rx_epoch <= '0;
      rx_nak_phase <= 1'b0;
      last_echo <= 1'b0;
      advanced <= 1'b0;
    end else begin
      advanced <= accept;
      if (accept) begin
        expected_seq <= expected_seq + 1'b1;
        rx_ack_seq <= expected_seq;
      end
      if (accept && end_commit) begin
        rx_epoch <= rx_epoch + 1'b1;
      end
      if (rewind) begin
        rx_nak_phase <= ~rx_nak_phase;
      end
      if (header_source) begin
        last_echo <= check_header[HDR_ECHO];
      end
    end
  end

  assign committed_epoch = rx_epoch;
  assign waiting = (last_echo != rx_nak_phase);

  // pass the far end's header on
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hdr_valid <= 1'b0;
      hdr_ack <= '0;
      hdr_epoch <= '0;
      hdr_nak_phase <= 1'b0;
    end else begin
      hdr_valid <= header_source;
      if (header_source) begin
        hdr_ack <= check_header[HDR_ACK_LSB +: SEQ_BITS];
        hdr_epoch <= check_header[HDR_EPOCH_LSB +: EPOCH_BITS];
        hdr_nak_phase <= check_header[HDR_NAK_PHASE];
      end
    end
  end

  // pass init flits to link control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_valid <= 1'b0;
      init_type <= '0;
    end else begin
      init_valid <= check_valid && crc_good && (kind == FLIT_INIT);
      if (check_valid && crc_good && (kind == FLIT_INIT)) begin
        init_type <= payload[PAYLOAD_BITS-1 -: 8];
      end
    end
  end

endmodule
