package salmon_ref_pkg;

  // flit geometry
  localparam int LANES = 8;
  localparam int WORDS = 4;
  localparam int SAMPLES = 116;
  localparam int BLOCK_BITS = 928;
  localparam int SEQ_SPACE = 4096;
  localparam int MARKER_PERIOD = 32;

  // lane skew tolerated by the partition as built, in words
  localparam int DESKEW_DEPTH = 4;

  // tracker constants
  localparam int WINDOW = 240;
  localparam int GUARD_END = 256;
  localparam int JUMP_END = 2048;
  localparam int TIMEOUT_CYCLES = 225;
  localparam int HEAD_OFFSET = 3;

  localparam logic [1:0] TYPE_IDLE = 2'b00;
  localparam logic [1:0] TYPE_DATA = 2'b01;
  localparam logic [1:0] TYPE_MARKER = 2'b10;
  localparam logic [1:0] TYPE_RESERVED = 2'b11;

  localparam logic [31:0] MARKER_WORD [WORDS] = '{32'hB7C31A5E, 32'h48E2D39C, 32'h6D15A7F0, 32'h932C4B25};

  localparam logic [31:0] AXIL_ID_VALUE = 32'h53474258;

  // register offsets
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_LANE_ENABLE = 8'h04;
  localparam logic [7:0] REG_STATUS = 8'h08;
  localparam logic [7:0] REG_COUNTER_CLEAR = 8'h0C;
  localparam logic [7:0] REG_CRC_ERRORS = 8'h10;
  localparam logic [7:0] REG_REALIGN = 8'h20;
  localparam logic [7:0] REG_OVERFLOW = 8'h30;
  localparam logic [7:0] REG_RETX_REQUESTS = 8'h40;
  localparam logic [7:0] REG_ERASURES = 8'h44;
  localparam logic [7:0] REG_DROPPED = 8'h48;
  localparam logic [7:0] REG_JUMPS = 8'h4C;
  localparam logic [7:0] REG_GAPS = 8'h50;
  localparam int COUNTERS = 17;

  // counter index n sits at 0x10 + 4n
  localparam int CNT_CRC = 0;
  localparam int CNT_REALIGN = 4;
  localparam int CNT_OVERFLOW = 8;
  localparam int CNT_RETX = 12;
  localparam int CNT_ERASURES = 13;
  localparam int CNT_DROPPED = 14;
  localparam int CNT_JUMPS = 15;
  localparam int CNT_GAPS = 16;

  // word w of lane l is flit[w][l]
  typedef logic [WORDS-1:0][LANES-1:0][31:0] flit_t;
  typedef logic [BLOCK_BITS-1:0] block_t;
  typedef logic [11:0] seq_t;

  function automatic logic [7:0] crc8_byte(logic [7:0] crc, logic [7:0] data);
    logic [7:0] c;
    c = crc ^ data;
    for (int i = 0; i < 8; i++)
      c = c[7] ? ((c << 1) ^ 8'h07) : (c << 1);
    return c;
  endfunction

  // byte b of a lane in transmission order
  function automatic logic [7:0] lane_byte(flit_t f, int lane, int b);
    return f[b / 4][lane][8 * (3 - b % 4) +: 8];
  endfunction

  function automatic void set_lane_byte(ref flit_t f, input int lane, input int b, input logic [7:0] value);
    f[b / 4][lane][8 * (3 - b % 4) +: 8] = value;
  endfunction

  // bit-serial form of the same CRC over the lane's 120 bits
  function automatic logic [7:0] lane_crc(flit_t f, int lane);
    logic [119:0] bits;
    logic [7:0] crc;
    bits = {f[0][lane], f[1][lane], f[2][lane], f[3][lane][31:8]};
    crc = 8'h00;
    for (int i = 119; i >= 0; i--)
      crc = {crc[6:0], 1'b0} ^ ((crc[7] ^ bits[i]) ? 8'h07 : 8'h00);
    return crc;
  endfunction

  function automatic bit lane_crc_ok(flit_t f, int lane);
    return lane_crc(f, lane) == f[3][lane][7:0];
  endfunction

  function automatic void seal_crc(ref flit_t f);
    for (int l = 0; l < LANES; l++) begin
      /*verilator unroll_disable*/
      f[3][l][7:0] = lane_crc(f, l);
    end
  endfunction

  // samples encode their sequence number
  function automatic logic [7:0] sample_value(seq_t s, int k);
    logic [31:0] x;
    if (k == 0)
      return s[7:0];
    if (k == 1)
      return {4'hA, s[11:8]};
    x = {20'd0, s} * 32'h9E3779B1;
    x = x ^ (32'(k) * 32'h85EBCA77);
    x = x ^ (x >> 15);
    x = x * 32'h2C1B3C6D;
    x = x ^ (x >> 13);
    return x[7:0] ^ x[23:16];
  endfunction

  function automatic block_t generated_block(seq_t s);
    block_t b;
    for (int k = 0; k < SAMPLES; k++)
      b[8 * k +: 8] = sample_value(s, k);
    return b;
  endfunction

  function automatic seq_t block_seq(block_t b);
    return {b[11:8], b[7:0]};
  endfunction

  function automatic bit block_tagged(block_t b);
    return b[15:12] == 4'hA;
  endfunction

  // lane and byte position of sample k
  function automatic void sample_place(int k, output int lane, output int b);
    if (k < 11) begin
      lane = 0;
      b = 4 + k;
    end else begin
      lane = 1 + (k - 11) / 15;
      b = (k - 11) % 15;
    end
  endfunction

  function automatic logic [31:0] header_word(logic [1:0] kind, seq_t s);
    return {kind, 18'd0, s};
  endfunction

  function automatic flit_t data_flit(seq_t s, block_t b);
    flit_t f;
    int lane;
    int pos;
    f = '0;
    f[0][0] = header_word(TYPE_DATA, s);
    for (int k = 0; k < SAMPLES; k++) begin
      sample_place(k, lane, pos);
      set_lane_byte(f, lane, pos, b[8 * k +: 8]);
    end
    seal_crc(f);
    return f;
  endfunction

  function automatic block_t flit_block(flit_t f);
    block_t b;
    int lane;
    int pos;
    for (int k = 0; k < SAMPLES; k++) begin
      sample_place(k, lane, pos);
      b[8 * k +: 8] = lane_byte(f, lane, pos);
    end
    return b;
  endfunction

  // a flit of another type that carries the number and samples of a data flit
  function automatic flit_t typed_flit(seq_t s, logic [1:0] kind);
    flit_t f;
    f = data_flit(s, generated_block(s + 12'd2048));
    f[0][0][31:30] = kind;
    seal_crc(f);
    return f;
  endfunction

  function automatic flit_t marker_flit();
    flit_t f;
    for (int w = 0; w < WORDS; w++)
      for (int l = 0; l < LANES; l++)
        f[w][l] = MARKER_WORD[w];
    return f;
  endfunction

  function automatic flit_t idle_flit();
    flit_t f;
    f = '0;
    f[0][0] = header_word(TYPE_IDLE, 12'd0);
    seal_crc(f);
    return f;
  endfunction

  // A data flit whose lane carries the marker pattern, samples following the flit. Lanes 8 to 15 stand
  // for lanes 0 to 7 with only the first three marker words and a word 3 that differs from the marker.
  function automatic flit_t data_flit_with_marker(seq_t s, int lane);
    flit_t f;
    f = data_flit(s, generated_block(s));
    for (int w = 0; w < WORDS; w++)
      f[w][lane % LANES] = MARKER_WORD[w];
    if (lane >= LANES) begin
      f[3][lane % LANES][31:8] = MARKER_WORD[3][31:8] ^ 24'h00_0100;
      seal_crc(f);
    end
    return f;
  endfunction

  function automatic int seq_distance(seq_t from, seq_t to);
    return int'(12'(to - from));
  endfunction

  function automatic string outcome_name(int outcome);
    case (outcome)
      0: return "data";
      1: return "either";
      default: return "erasure";
    endcase
  endfunction

  function automatic bit self_check();
    string text;
    logic [7:0] crc;
    flit_t f;
    block_t b;
    text = "123456789";
    crc = 8'h00;
    for (int i = 0; i < text.len(); i++)
      crc = crc8_byte(crc, text[i]);
    if (crc != 8'hF4)
      return 0;
    f = marker_flit();
    for (int l = 0; l < LANES; l++)
      if (!lane_crc_ok(f, l))
        return 0;
    if (f[0][0][31:30] != TYPE_MARKER)
      return 0;
    b = generated_block(12'hABC);
    if (block_seq(b) != 12'hABC || !block_tagged(b))
      return 0;
    f = data_flit(12'hABC, b);
    if (flit_block(f) != b || f[0][0][11:0] != 12'hABC)
      return 0;
    for (int l = 0; l < LANES; l++)
      if (!lane_crc_ok(f, l))
        return 0;
    return 1;
  endfunction

  // expected outcome of each sequence number
  //
  // The tracker's release order is fixed by the sequence, but its timing is not,
  // so each number carries the outcome the specification allows: data, erasure or
  // either. Numbers sent while their module was healthy and recovered by the
  // request rules must come out as data; numbers sent while their module was
  // disabled or held in reset must never come out as data.
  typedef enum logic [1:0] {
    EXPECT_DATA = 2'd0,
    EXPECT_EITHER = 2'd1,
    EXPECT_ERASURE = 2'd2
  } expect_t;

  expect_t outcome [SEQ_SPACE];
  bit sent [SEQ_SPACE];
  bit may_request [SEQ_SPACE];
  bit timer_release [SEQ_SPACE];
  bit planned [SEQ_SPACE];
  expect_t planned_outcome [SEQ_SPACE];
  bit release_erasure [SEQ_SPACE];
  bit has_override [SEQ_SPACE];
  longint release_cycle [SEQ_SPACE];
  int clean_copies [SEQ_SPACE];
  block_t golden [SEQ_SPACE];
  block_t override_block [SEQ_SPACE];

  // per-module rules for numbers sent from now on
  expect_t module_outcome [4];
  bit module_counts_damage [4];
  bit module_disabled [4];
  real module_request_until [4];

  function automatic void model_reset();
    for (int s = 0; s < SEQ_SPACE; s++) begin
      outcome[s] = EXPECT_EITHER;
      sent[s] = 0;
      may_request[s] = 0;
      timer_release[s] = 0;
      planned[s] = 0;
      planned_outcome[s] = EXPECT_EITHER;
      release_erasure[s] = 0;
      has_override[s] = 0;
      release_cycle[s] = -1;
      clean_copies[s] = 0;
      golden[s] = generated_block(seq_t'(s));
      override_block[s] = '0;
    end
    for (int m = 0; m < 4; m++) begin
      module_outcome[m] = EXPECT_EITHER;
      module_counts_damage[m] = 0;
      module_disabled[m] = 0;
      module_request_until[m] = -1.0;
    end
  endfunction

  function automatic block_t expected_block(seq_t s);
    return has_override[s] ? override_block[s] : golden[s];
  endfunction

  function automatic void clear_record(seq_t s);
    sent[s] = 0;
    release_cycle[s] = -1;
    release_erasure[s] = 0;
    may_request[s] = 0;
    timer_release[s] = 0;
    planned[s] = 0;
    has_override[s] = 0;
    clean_copies[s] = 0;
  endfunction

  // first transmission of a number starts its record, and clears the one 2048 ahead
  function automatic void note_first_send(seq_t s);
    clear_record(s + 12'd2048);
    sent[s] = 1;
    outcome[s] = planned[s] ? planned_outcome[s] : module_outcome[s[1:0]];
    planned[s] = 0;
    release_cycle[s] = -1;
    release_erasure[s] = 0;
    clean_copies[s] = 0;
  endfunction

  // outcome of one number, fixed before it is sent
  function automatic void plan(seq_t s, expect_t e);
    planned[s] = 1;
    planned_outcome[s] = e;
  endfunction

  // Numbers skipped while a module was silent with its lanes enabled. The expected number follows the head
  // over them, so the module's next flit may request them as a gap, although they were never sent.
  function automatic void note_silent(seq_t first, int count);
    for (int k = 0; k < count; k++) begin
      clear_record(first + 12'(4 * k));
      may_request[first + 12'(4 * k)] = 1;
    end
  endfunction

  function automatic void note_override(seq_t s, block_t b);
    has_override[s] = 1;
    override_block[s] = b;
  endfunction

  // outcome allowed for a released number, empty when allowed
  function automatic string release_verdict(seq_t s, bit erasure);
    expect_t e;
    e = sent[s] ? outcome[s] : module_outcome[s[1:0]];
    if (!sent[s] && e == EXPECT_DATA && erasure)
      return $sformatf("number %0d erased before it was sent", s);
    if (e == EXPECT_DATA && erasure)
      return $sformatf("number %0d erased, expected data", s);
    if (e == EXPECT_ERASURE && !erasure)
      return $sformatf("number %0d delivered, expected erasure", s);
    return "";
  endfunction

  // request legality, empty when allowed
  function automatic string request_verdict(seq_t s, longint cycle, bit head_known, seq_t head, real now_ns);
    int m;
    m = s[1:0];
    if (module_disabled[m])
      return $sformatf("request for %0d while module %0d is disabled", s, m);
    if (release_cycle[s] >= 0 && release_cycle[s] < cycle - 2)
      return $sformatf("request for %0d released at cycle %0d", s, release_cycle[s]);
    if (head_known && seq_distance(head, s) >= GUARD_END + 2 && seq_distance(head, s) < SEQ_SPACE - 4)
      return $sformatf("request for %0d outside the window of head %0d", s, head);
    if (may_request[s])
      return "";
    if (now_ns <= module_request_until[m])
      return "";
    return $sformatf("request for %0d with no loss or damage", s);
  endfunction

endpackage
