package bench_pkg;

  localparam int NEVER = 32'h3fff_ffff;

  // program instruction kinds
  localparam int KIND_STORE = 0;
  localparam int KIND_LOAD = 1;
  localparam int KIND_READ = 2;
  localparam int KIND_END = 3;
  localparam int KIND_NOP = 4;

  // what a core shows on its ports
  localparam int SHOW_NONE = 0;
  localparam int SHOW_STORE = 1;
  localparam int SHOW_END_PROGRAM = 2;
  localparam int SHOW_END_CORE = 3;
  localparam int SHOW_LOAD = 4;
  localparam int SHOW_LOAD_WAIT = 5;
  localparam int SHOW_READ = 6;
  localparam int SHOW_EXTRA_READ = 7;
  localparam int SHOW_NOP = 8;

  // roles and whether a request must reach L2
  localparam int UNPAIRED = 0;
  localparam int VOCAL = 1;
  localparam int MUTE = 2;
  localparam int SEND_NEVER = 0;
  localparam int SEND_MUST = 1;
  localparam int SEND_MAY = 2;

  // injection states
  localparam int INJECT_WAITING = 0;
  localparam int INJECT_FOLDED = 1;
  localparam int INJECT_ROLLED = 2;
  localparam int INJECT_DISCARDED = 3;

  typedef struct {
    int          seq;
    logic [36:0] address;
    logic [63:0] data;
    logic [7:0]  mask;
    int          accept_cycle;
    int          close_cycle;
    int          release_cycle;
    int          arrive_cycle;
  } held_store_t;

  typedef struct {
    int          seq;
    bit          is_read;
    logic [36:0] address;
    logic [63:0] data;
    logic [7:0]  mask;
    logic [7:0]  tag;
    int          send;
    bit          rolled;
    int          order_key;
    int          vocal;
  } request_t;

  typedef struct {
    int ordinal;
    int start_pc;
    int end_pc;
    int first_seq;
    int last_seq;
    int close_cycle;
    int partner;
    bit timed;
  } window_t;

  typedef struct {
    int          cycle;
    logic [36:0] address;
    bit          from_program;
  } load_t;

  typedef struct {
    int          load_cycle;
    logic [36:0] address;
    int          cycle;
    bit          hit;
    bit          multiple;
    bit          open;
    logic [63:0] data;
    logic [7:0]  mask;
  } response_t;

  typedef struct {
    int         core;
    int         partner;
    int         pidx;
    int         bitpos;
    int         state;
    int         ordinal;
    logic [3:0] seen;
  } injection_t;

  function automatic logic [63:0] mix64(input logic [63:0] value);
    logic [63:0] z;
    z = value + 64'h9E37_79B9_7F4A_7C15;
    z = (z ^ (z >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    z = (z ^ (z >> 27)) * 64'h94D0_49BB_1331_11EB;
    return z ^ (z >> 31);
  endfunction

  function automatic logic [31:0] pairing_word(input bit a_enable, input int a_vocal, input int a_mute,
                                               input bit b_enable, input int b_vocal, input int b_mute);
    logic [31:0] word;
    word = '0;
    word[0] = a_enable;
    word[2:1] = a_vocal[1:0];
    word[4:3] = a_mute[1:0];
    word[8] = b_enable;
    word[10:9] = b_vocal[1:0];
    word[12:11] = b_mute[1:0];
    return word;
  endfunction

endpackage
