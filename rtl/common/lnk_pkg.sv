// Link layer constants and formats

package lnk_pkg;

  // sizing
  localparam int PENDING_DEPTH = 8;
  localparam int PORTS = 8;
  localparam int WORD_BITS = 192;
  localparam int FLIT_BITS = 192;
  localparam int FRAME_BITS = 40;
  localparam int SET_BITS = 6;
  localparam int WAY_BITS = 2;
  localparam int INDEX_BITS = 8;
  localparam int EPOCH_BITS = 4;
  localparam int SEQ_BITS = 8;

  // flit layout: header, payload, CRC-32
  localparam int HEADER_BITS = 24;
  localparam int PAYLOAD_BYTES = 17;
  localparam int PAYLOAD_BITS = 136;
  localparam int CRC_BITS = 32;
  localparam int HEADER_MSB = 191;
  localparam int PAYLOAD_MSB = 167;
  localparam int CRC_MSB = 31;

  // header fields, bit positions inside the 24-bit header
  localparam int HDR_KIND_LSB = 22;
  localparam int HDR_SEQ_LSB = 14;
  localparam int HDR_ACK_LSB = 6;
  localparam int HDR_EPOCH_LSB = 2;
  localparam int HDR_NAK_PHASE = 1;
  localparam int HDR_ECHO = 0;

  // flit kinds
  localparam logic [1:0] FLIT_IDLE = 2'd0;
  localparam logic [1:0] FLIT_DATA = 2'd1;
  localparam logic [1:0] FLIT_INIT = 2'd2;
  localparam logic [1:0] FLIT_SKIP = 2'd3;

  // init flit types, in payload byte 0
  localparam logic [7:0] INIT_REQ = 8'h01;
  localparam logic [7:0] INIT_ACK = 8'h02;
  localparam logic [7:0] INIT_CONF = 8'h03;

  // link word header, first byte: kind [7:6], install [5], zero [4], epoch [3:0]; second byte: install index
  localparam logic [1:0] WORD_PAD = 2'd0;
  localparam logic [1:0] WORD_RESPONSE = 2'd1;
  localparam logic [1:0] WORD_REQUEST = 2'd2;
  localparam logic [1:0] WORD_COMPRESSED = 2'd3;
  localparam int WORD_FULL_BYTES = 26;
  localparam int WORD_SHORT_BYTES = 22;

  // network word: bit 191 marks a request, whose address is in bits 51 to 0
  localparam int NET_REQUEST_BIT = 191;
  localparam int ADDR_BITS = 52;
  localparam int FRAME_LSB = 12;

  // lookup operations
  localparam logic [1:0] LKUP_LOOKUP = 2'd0;
  localparam logic [1:0] LKUP_INVALIDATE = 2'd1;
  localparam logic [1:0] LKUP_CLEAR = 2'd2;

  // timing
  localparam int SKIP_INTERVAL = 4096;
  localparam int LATENCY_BOUND = 13;

  // CRC-32, MSB first, register preset to all ones
  localparam logic [31:0] CRC_POLY = 32'h04C1_1DB7;
  localparam logic [31:0] CRC_INIT = 32'hFFFF_FFFF;

endpackage
