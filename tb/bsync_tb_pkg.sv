package bsync_tb_pkg;

  localparam int LATENCY = 14;
  localparam int NOTICE = 8;
  localparam int RELEASE_EDGES = 5;

  localparam logic [15:0] CTRL = 16'h0000;
  localparam logic [15:0] SEQ_LEN = 16'h0004;
  localparam logic [15:0] STATUS = 16'h0008;
  localparam logic [15:0] ERROR_FLAGS = 16'h000C;
  localparam logic [15:0] LINE_COUNT = 16'h0010;
  localparam logic [15:0] BURST_COUNT = 16'h0014;
  localparam logic [15:0] OUT_LINE_COUNT = 16'h0018;
  localparam logic [15:0] PARAMS = 16'h001C;
  localparam logic [15:0] ENTRY_BASE = 16'h1000;
  localparam logic [15:0] START_PHASE_BASE = 16'h4000;
  localparam logic [15:0] START_RATE_BASE = 16'h5000;
  localparam logic [15:0] CURVATURE_BASE = 16'h6000;
  localparam logic [15:0] RUN_PHASE_BASE = 16'h7000;
  localparam logic [15:0] RUN_RATE_BASE = 16'h7400;

  localparam logic [2:0] LINE_START_IGNORED = 3'b001;
  localparam logic [2:0] SHORT_LINE = 3'b010;
  localparam logic [2:0] ORPHAN_SAMPLE = 3'b100;

  typedef enum int {
    REGION_NONE,
    REGION_REGISTER,
    REGION_ENTRY,
    REGION_START_PHASE,
    REGION_START_RATE,
    REGION_CURVATURE,
    REGION_RUN_PHASE,
    REGION_RUN_RATE
  } region_t;

  typedef struct {
    int          id;
    bit          write;
    logic [15:0] address;
    logic [31:0] data;
    logic [2:0]  size;
    logic [1:0]  trans;
    bit          select;
    int          other_waits;
  } request_t;

  typedef struct {
    bit          done;
    bit          aborted;
    bit          error;
    logic [31:0] read_data;
    realtime     accept_time;
    realtime     done_time;
    int          waits;
  } result_t;

  // error count and random numbers shared by every part of the bench, in a class so that the
  // compiled model keeps one copy of each method instead of one per caller
  class Bench;
    static int errors = 0;
    static int error_limit = 30;
    static longint unsigned state = 64'h9E3779B97F4A7C15;

    static function void fail(string message);
      errors++;
      if (errors <= error_limit)
        $display("TB ERROR %0.1f ns: %s", $realtime, message);
    endfunction

    // xorshift, the same in every simulator
    static function void seed(int unsigned value);
      state = 64'h9E3779B97F4A7C15 ^ (longint'(value) * 64'hBF58476D1CE4E5B9);
      if (state == 0)
        state = 1;
      repeat (4) void'(next());
    endfunction

    static function logic [31:0] next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state[47:16];
    endfunction

    static function int range(int low, int high);
      longint unsigned span;
      span = longint'(high - low + 1);
      return low + int'(longint'(next()) % span);
    endfunction
  endclass

  function automatic void fail(string message);
    Bench::fail(message);
  endfunction

  function automatic logic [31:0] random32();
    return Bench::next();
  endfunction

  function automatic int random_range(int low, int high);
    return Bench::range(low, high);
  endfunction

  function automatic bit chance(int percent);
    return Bench::range(0, 99) < percent;
  endfunction

  // converter and rotator

  function automatic logic signed [15:0] sat16(longint value);
    /*verilator no_inline_task*/
      if (value > 32767)
      return 16'sd32767;
    if (value < -32768)
      return -16'sd32768;
    return value[15:0];
  endfunction

  function automatic int arctan(int i);
    /*verilator no_inline_task*/
      case (i)
      0: return 2097152;
      1: return 1238021;
      2: return 654136;
      3: return 332050;
      4: return 166669;
      5: return 83416;
      6: return 41718;
      7: return 20860;
      8: return 10430;
      9: return 5215;
      10: return 2608;
      11: return 1304;
      12: return 652;
      13: return 326;
      14: return 163;
      default: return 81;
    endcase
  endfunction

  // returns {cos, sin}
  function automatic logic [31:0] cos_sin(logic [19:0] angle);
    /*verilator no_inline_task*/
      int x;
    int y;
    int z;
    int x_next;
    logic signed [15:0] c;
    logic signed [15:0] s;
    x = 318000;
    y = 0;
    z = int'(angle[17:0]) * 16;
    for (int i = 0; i < 16; i++) begin
      if (z >= 0) begin
        x_next = x - (y >>> i);
        y = y + (x >>> i);
        z = z - arctan(i);
      end else begin
        x_next = x + (y >>> i);
        y = y - (x >>> i);
        z = z + arctan(i);
      end
      x = x_next;
    end
    c = sat16(longint'((x + 8) >>> 4));
    s = sat16(longint'((y + 8) >>> 4));
    case (angle[19:18])
      2'd0: return {c, s};
      2'd1: return {-s, c};
      2'd2: return {-c, -s};
      default: return {s, -c};
    endcase
  endfunction

  function automatic logic [31:0] rotate(logic [31:0] sample, logic [31:0] cs);
    /*verilator no_inline_task*/
      longint i;
    longint q;
    longint c;
    longint s;
    logic signed [15:0] i_out;
    logic signed [15:0] q_out;
    i = longint'($signed(sample[31:16]));
    q = longint'($signed(sample[15:0]));
    c = longint'($signed(cs[31:16]));
    s = longint'($signed(cs[15:0]));
    i_out = sat16((i * c - q * s + 16384) >>> 15);
    q_out = sat16((i * s + q * c + 16384) >>> 15);
    return {i_out, q_out};
  endfunction

  function automatic logic [19:0] converter_angle(logic [31:0] node, logic [31:0] slope, int k);
    /*verilator no_inline_task*/
      logic [34:0] phase;
    phase = {node, 3'b000} + 35'(longint'(k) * longint'($signed(slope)));
    return phase[34:15];
  endfunction

  // memory map

  function automatic region_t decode(logic [15:0] address, int seq_depth, output int index, output int word);
    /*verilator no_inline_task*/
      index = 0;
    word = 0;
    if (address < 16'h0020) begin
      word = int'(address[4:2]);
      return REGION_REGISTER;
    end
    if (address >= ENTRY_BASE && int'(address) < int'(ENTRY_BASE) + 16 * seq_depth) begin
      index = int'(address[11:4]);
      word = int'(address[3:2]);
      return REGION_ENTRY;
    end
    if (address >= 16'h4000 && address < 16'h6C00 && address[11:10] != 2'b11) begin
      index = int'(address[11:10]);
      word = int'(address[9:2]);
      case (address[15:12])
        4'h4: return REGION_START_PHASE;
        4'h5: return REGION_START_RATE;
        default: return REGION_CURVATURE;
      endcase
    end
    if (address >= RUN_PHASE_BASE && address < 16'h7800) begin
      word = int'(address[9:2]);
      return address < RUN_RATE_BASE ? REGION_RUN_PHASE : REGION_RUN_RATE;
    end
    return REGION_NONE;
  endfunction

  function automatic logic [15:0] table_address(int table_index, int subswath, int block);
    /*verilator no_inline_task*/
      case (table_index)
      0: return START_PHASE_BASE + 16'(subswath * 16'h400 + block * 4);
      1: return START_RATE_BASE + 16'(subswath * 16'h400 + block * 4);
      default: return CURVATURE_BASE + 16'(subswath * 16'h400 + block * 4);
    endcase
  endfunction

  function automatic logic [31:0] entry_word0(int subswath, int blocks, int lines);
    /*verilator no_inline_task*/
      return {16'(lines), 2'b00, 2'(subswath), 3'b000, 9'(blocks)};
  endfunction

  function automatic logic [31:0] entry_word1(int overlap_start, int overlap_end);
    /*verilator no_inline_task*/
      return {4'h0, 12'(overlap_end), 4'h0, 12'(overlap_start)};
  endfunction

endpackage
