// Testbench formats and helpers

package lnk_tb_pkg;

  // Formats and constants as the specification gives them, kept apart from the design's package
  localparam int PAYLOAD_BYTES = 17;
  localparam int WORD_FULL_BYTES = 26;
  localparam int WORD_SHORT_BYTES = 22;
  localparam int NET_REQUEST_BIT = 191;
  localparam int SKIP_INTERVAL = 4096;
  localparam int LATENCY_BOUND = 13;

  // pending table size, and the installs that may be outstanding with it
  localparam int PENDING_DEPTH = 8;
  localparam int INSTALL_LIMIT = PENDING_DEPTH < 14 ? PENDING_DEPTH : 14;
  localparam logic [31:0] CRC_POLY = 32'h04C1_1DB7;
  localparam logic [31:0] CRC_INIT = 32'hFFFF_FFFF;

  // flit kinds and init types
  localparam logic [1:0] FLIT_IDLE = 2'd0;
  localparam logic [1:0] FLIT_DATA = 2'd1;
  localparam logic [1:0] FLIT_INIT = 2'd2;
  localparam logic [1:0] FLIT_SKIP = 2'd3;
  localparam logic [7:0] INIT_REQ = 8'h01;
  localparam logic [7:0] INIT_ACK = 8'h02;
  localparam logic [7:0] INIT_CONF = 8'h03;

  // link word kinds
  localparam logic [1:0] WORD_PAD = 2'd0;
  localparam logic [1:0] WORD_RESPONSE = 2'd1;
  localparam logic [1:0] WORD_REQUEST = 2'd2;
  localparam logic [1:0] WORD_COMPRESSED = 2'd3;

  // accepted network word, as the scoreboard and the transmit monitor keep it
  typedef struct {
    logic [191:0] word;
    int           generation;
    longint       cycle;
    bit           plain;
    int           outcome;
  } sent_word_t;

  // outcome that a directed word must show on the link
  localparam int OUTCOME_ANY = 0;
  localparam int OUTCOME_INSTALL = 1;
  localparam int OUTCOME_COMPRESSED = 2;
  localparam int OUTCOME_HIT = 3;

  // install seen in a sender's new flits, committed when the far end's header covers its epoch
  typedef struct {
    logic [3:0]  epoch;
    logic [7:0]  index;
    logic [39:0] frame;
  } install_t;

  // flit fields
  function automatic logic [1:0] flit_kind(logic [191:0] flit);
    return flit[191:190];
  endfunction

  function automatic logic [7:0] flit_seq(logic [191:0] flit);
    return flit[189:182];
  endfunction

  function automatic logic [7:0] flit_ack(logic [191:0] flit);
    return flit[181:174];
  endfunction

  function automatic logic [3:0] flit_epoch(logic [191:0] flit);
    return flit[173:170];
  endfunction

  function automatic logic flit_nak_phase(logic [191:0] flit);
    return flit[169];
  endfunction

  function automatic logic flit_echo(logic [191:0] flit);
    return flit[168];
  endfunction

  function automatic logic [135:0] flit_payload(logic [191:0] flit);
    return flit[167:32];
  endfunction

  function automatic logic [7:0] payload_byte(logic [135:0] payload, int index);
    return payload[135 - 8 * index -: 8];
  endfunction

  function automatic logic [23:0] make_header(logic [1:0] kind, logic [7:0] seq, logic [7:0] ack,
                                              logic [3:0] epoch, logic nak_phase, logic echo);
    return {kind, seq, ack, epoch, nak_phase, echo};
  endfunction

  // CRC-32 over header and payload, MSB first
  function automatic logic [31:0] crc32(logic [159:0] data);
    logic [31:0] register;
    logic        feedback;
    register = CRC_INIT;
    for (int position = 159; position >= 0; position--) begin
      feedback = register[31] ^ data[position];
      register = {register[30:0], 1'b0};
      if (feedback) begin
        register = register ^ CRC_POLY;
      end
    end
    return register;
  endfunction

  function automatic logic [191:0] make_flit(logic [23:0] header, logic [135:0] payload);
    return {header, payload, crc32({header, payload})};
  endfunction

  function automatic bit crc_good(logic [191:0] flit);
    return crc32(flit[191:32]) == flit[31:0];
  endfunction

  function automatic logic [191:0] init_flit(logic [7:0] init_type);
    return make_flit(make_header(FLIT_INIT, 8'd0, 8'hFF, 4'd0, 1'b0, 1'b0), {init_type, 128'd0});
  endfunction

  function automatic logic [191:0] skip_flit();
    return make_flit(make_header(FLIT_SKIP, 8'd0, 8'd0, 4'd0, 1'b0, 1'b0), 136'd0);
  endfunction

  // link word fields, from bytes left-aligned in 208 bits
  function automatic logic [1:0] word_kind(logic [207:0] data);
    return data[207:206];
  endfunction

  function automatic logic word_install(logic [207:0] data);
    return data[205];
  endfunction

  function automatic logic word_zero_bit(logic [207:0] data);
    return data[204];
  endfunction

  function automatic logic [3:0] word_epoch(logic [207:0] data);
    return data[203:200];
  endfunction

  function automatic logic [7:0] word_install_index(logic [207:0] data);
    return data[199:192];
  endfunction

  function automatic logic [7:0] word_entry(logic [207:0] data);
    return data[51:44];
  endfunction

  function automatic int word_length(logic [7:0] first_byte);
    case (first_byte[7:6])
      WORD_PAD:        return 0;
      WORD_COMPRESSED: return WORD_SHORT_BYTES;
      default:         return WORD_FULL_BYTES;
    endcase
  endfunction

  // Checks a received link word against the network word that it carries. Returns "" when it agrees.
  function automatic string check_link_word(logic [207:0] data, logic [191:0] word);
    logic [1:0] kind;
    kind = word_kind(data);
    if (word_zero_bit(data)) begin
      return "bit 12 of the word header is set";
    end
    if (!word_install(data) && (word_epoch(data) != 0 || word_install_index(data) != 0)) begin
      return "a word without install has a nonzero epoch or index";
    end
    if (word_install(data) && kind != WORD_REQUEST) begin
      return "a word other than an uncompressed request carries an install";
    end
    if (word_install(data) && word_install_index(data)[7:2] != word[17:12]) begin
      return "the install index lies outside the frame's set";
    end
    case (kind)
      WORD_RESPONSE: begin
        if (word[NET_REQUEST_BIT]) return "a request was sent as a response";
        if (data[191:0] != word) return "the response body differs from the word";
      end
      WORD_REQUEST: begin
        if (!word[NET_REQUEST_BIT]) return "a response was sent as a request";
        if (data[191:0] != word) return "the request body differs from the word";
      end
      WORD_COMPRESSED: begin
        if (!word[NET_REQUEST_BIT]) return "a response was sent compressed";
        if (data[191:52] != word[191:52]) return "the compressed body differs above the address";
        if (data[43:32] != word[11:0]) return "the compressed body differs in the page offset";
        if (word_entry(data)[7:2] != word[17:12]) return "the entry index lies outside the frame's set";
        if (data[31:0] != 0) return "bytes follow a compressed word";
      end
      default: return "a pad where a word was due";
    endcase
    return "";
  endfunction

  // link word decoder over consecutive data flit payloads
  class word_decoder;
    int            needed;
    int            have;
    logic [207:0]  collected;

    // result of the last payload
    bit            done;
    logic [207:0]  word_data;
    logic [16:0]   starts;
    int            used;
    string         error;

    function new();
      clear();
    endfunction

    function void clear();
      needed = 0;
      have = 0;
      collected = '0;
      done = 0;
      word_data = '0;
      starts = '0;
      used = 0;
      error = "";
    endfunction

    function bit in_word();
      return needed != 0;
    endfunction

    function bit in_install_word();
      return needed != 0 && word_install(collected);
    endfunction

    function void feed(logic [135:0] payload);
      logic [7:0] value;
      done = 0;
      starts = '0;
      used = 0;
      error = "";
      for (int index = 0; index < PAYLOAD_BYTES; index++) begin
        value = payload_byte(payload, index);
        if (needed == 0) begin

          // a pad ends the payload
          if (word_length(value) == 0) begin
            for (int rest = index; rest < PAYLOAD_BYTES; rest++) begin
              if (payload_byte(payload, rest) != 0) begin
                error = $sformatf("byte %0d after a pad at byte %0d is not zero", rest, index);
              end
            end
            break;
          end
          starts[index] = 1'b1;
          needed = word_length(value);
          have = 0;
          collected = '0;
        end
        collected[207 - 8 * have -: 8] = value;
        used++;
        have++;
        needed--;
        if (needed == 0) begin
          if (done) begin
            error = "two words end in one flit";
          end
          done = 1;
          word_data = collected;
        end
      end
    endfunction
  endclass

endpackage
