module fingerprint_checker_tb;
  import bench_pkg::*;

  localparam int CORES = 4;
  localparam int FULL_LIMIT = 32;
  localparam int SHORT_LIMIT = 8;
  localparam int IDLE_LIMIT = 64;
  localparam int BUFFER_DEPTH = 64;
  localparam int QUEUE_DEPTH = 128;
  localparam int TABLE_SIZE = 16;
  localparam int ORDINALS = 8192;
  localparam int DECISION_LATENCY = 12;
  localparam int PULSE_TIMEOUT = 16;
  localparam int RESPONSE_LATENCY = 4;
  localparam int PHASE_STRIDE = 1 << 20;
  localparam int CHANGE_BOUND = 4000;
  localparam int LIVELOCK_TRIALS = 96;

  localparam logic [11:0] REG_PAIRING = 12'h000;
  localparam logic [11:0] REG_STATUS = 12'h004;
  localparam logic [11:0] REG_IRQ_ENABLE = 12'h008;
  localparam logic [11:0] REG_IRQ_STATUS = 12'h00C;
  localparam logic [11:0] REG_MISMATCH_A = 12'h010;
  localparam logic [11:0] REG_MISMATCH_B = 12'h014;

  // clocks and resets
  real period_ns;
  logic clk;
  logic apb_clk;
  logic rst_n;
  logic apb_rst_n;

  initial begin
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.937;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    apb_clk = 1'b0;
    forever #5.0 apb_clk = ~apb_clk;
  end

  // core pins
  logic [3:0]       store_valid;
  logic [3:0]       store_ready;
  logic [3:0][36:0] store_address;
  logic [3:0][63:0] store_data;
  logic [3:0][7:0]  store_mask;
  logic [3:0]       store_last;
  logic [3:0]       store_epoch;
  logic [3:0]       load_valid;
  logic [3:0]       load_ready;
  logic [3:0][36:0] load_address;
  logic [3:0]       forward_valid;
  logic [3:0]       forward_hit;
  logic [3:0]       forward_multiple;
  logic [3:0]       forward_open;
  logic [3:0][63:0] forward_data;
  logic [3:0][7:0]  forward_mask;
  logic [3:0]       read_valid;
  logic [3:0]       read_ready;
  logic [3:0][36:0] read_address;
  logic [3:0][7:0]  read_tag;
  logic [3:0]       window_closed;
  logic [3:0]       window_short;
  logic [3:0]       decision_valid;
  logic [3:0]       decision_rollback;
  logic [3:0]       core_epoch;
  logic [3:0]       regwrite_valid;
  logic [3:0]       regwrite_ready;
  logic [3:0][5:0]  regwrite_index;
  logic [3:0][63:0] regwrite_data;
  logic [3:0]       regwrite_epoch;

  // l2, apb and test pins
  logic [1:0]        l2_valid;
  logic [1:0]        l2_ready;
  logic [1:0][127:0] l2_data;
  logic [11:0]       apb_paddr;
  logic              apb_psel;
  logic              apb_penable;
  logic              apb_pwrite;
  logic [31:0]       apb_pwdata;
  logic [31:0]       apb_prdata;
  logic              apb_pready;
  logic              apb_pslverr;
  logic              irq_error;
  logic [8:0]        scan_out;

`define CORE_PINS(N) \
    .core``N``_store_valid      (store_valid[N]), \
    .core``N``_store_ready      (store_ready[N]), \
    .core``N``_store_address    (store_address[N]), \
    .core``N``_store_data       (store_data[N]), \
    .core``N``_store_mask       (store_mask[N]), \
    .core``N``_store_last       (store_last[N]), \
    .core``N``_store_epoch      (store_epoch[N]), \
    .core``N``_load_valid       (load_valid[N]), \
    .core``N``_load_ready       (load_ready[N]), \
    .core``N``_load_address     (load_address[N]), \
    .core``N``_forward_valid    (forward_valid[N]), \
    .core``N``_forward_hit      (forward_hit[N]), \
    .core``N``_forward_multiple (forward_multiple[N]), \
    .core``N``_forward_open     (forward_open[N]), \
    .core``N``_forward_data     (forward_data[N]), \
    .core``N``_forward_mask     (forward_mask[N]), \
    .core``N``_read_valid       (read_valid[N]), \
    .core``N``_read_ready       (read_ready[N]), \
    .core``N``_read_address     (read_address[N]), \
    .core``N``_read_tag         (read_tag[N]), \
    .core``N``_window_closed    (window_closed[N]), \
    .core``N``_window_short     (window_short[N]), \
    .core``N``_decision_valid   (decision_valid[N]), \
    .core``N``_decision_rollback(decision_rollback[N]), \
    .core``N``_epoch            (core_epoch[N]), \
    .core``N``_regwrite_valid   (regwrite_valid[N]), \
    .core``N``_regwrite_ready   (regwrite_ready[N]), \
    .core``N``_regwrite_index   (regwrite_index[N]), \
    .core``N``_regwrite_data    (regwrite_data[N]), \
    .core``N``_regwrite_epoch   (regwrite_epoch[N]),

  fingerprint_checker dut (
    .clk             (clk),
    .rst_n           (rst_n),
    `CORE_PINS(0)
    `CORE_PINS(1)
    `CORE_PINS(2)
    `CORE_PINS(3)
    .l2_write0_valid (l2_valid[0]),
    .l2_write0_ready (l2_ready[0]),
    .l2_write0_data  (l2_data[0]),
    .l2_write1_valid (l2_valid[1]),
    .l2_write1_ready (l2_ready[1]),
    .l2_write1_data  (l2_data[1]),
    .apb_clk         (apb_clk),
    .apb_rst_n       (apb_rst_n),
    .apb_paddr       (apb_paddr),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .irq_error       (irq_error),
    .scan_enable     (1'b0),
    .test_mode       (1'b0),
    .scan_in         (9'd0),
    .scan_out        (scan_out)
  );

`undef CORE_PINS

  // run control
  string test_name;
  int unsigned run_seed;
  int cycle;
  int watchdog_cycles;
  bit checking;
  bit outputs_known;
  bit release_pending;
  int reset_edges;
  int reset_end_cycle;
  bit reset_hold;
  bit failed;
  int trace_cores;

  // program of each core, a pure function of seed and program index
  logic [31:0] seed [CORES];
  int phase [CORES];
  int weight_store [CORES];
  int weight_load [CORES];
  int weight_read [CORES];
  int weight_end [CORES];
  int last_permille [CORES];
  int last_every [CORES];
  int last_until [CORES];
  int store_until [CORES];
  int address_pool [CORES];
  int mask_mode [CORES];
  bit first_read [CORES];
  int program_end [CORES];
  int halt_pc [CORES];
  int window_ends [CORES][$];
  int read_points [CORES][$];
  int shared_from [CORES];
  int shared_until [CORES];
  logic [36:0] shared_address [CORES];
  int stuck_bit [CORES];

  // timing of each core, free to differ between partners
  int gap_permille [CORES];
  int probe_permille [CORES];
  int extra_reads [CORES];
  bit start_request [CORES];
  bit restart_after_reset [CORES];
  logic [31:0] reset_seed [CORES];
  int reset_length [CORES];
  bit probe_at_start [CORES];
  bit probe_pinned [CORES];
  logic [36:0] pinned_address [CORES];
  logic [63:0] timing_state [CORES];

  // core state
  bit active [CORES];
  bit in_reset [CORES];
  int pc [CORES];
  bit epoch [CORES];
  int ordinal [CORES];
  int open_count [CORES];
  int open_start_pc [CORES];
  int open_first_seq [CORES];
  int since_store [CORES];
  bit need_end [CORES];
  int showing [CORES];
  int show_pc [CORES];
  int show_injection [CORES];
  bit probe_showing [CORES];
  int backoff [CORES];
  int replays [CORES];
  int next_seq [CORES];
  int wait_start [CORES];

  logic [36:0] shown_address [CORES];
  logic [63:0] shown_data [CORES];
  logic [7:0]  shown_mask [CORES];
  bit          shown_last [CORES];
  logic [36:0] shown_load_address [CORES];
  logic [36:0] probe_address [CORES];
  logic [36:0] shown_read_address [CORES];
  logic [7:0]  shown_tag [CORES];

  window_t     closed_windows [CORES][$];
  int          pulse_due [CORES][$];
  string       pulse_cause [CORES][$];
  string       close_cause;
  int          spare_pulses [CORES];
  int          spare_until [CORES];
  load_t       loads [CORES][$];
  response_t   responses [CORES][$];
  held_store_t held [CORES][$];
  held_store_t rolled [CORES][$];
  int          rolled_cycle [CORES][$];
  request_t    requests [CORES][$];

  // requests cut off by a fabric reset, by L2 word bits 119:0, with the cycle of the reset
  int          stale [logic [119:0]];

  // pairing as the bench last configured it
  int role [CORES];
  int old_roles_until [CORES];
  int partner [CORES];
  bit role_unsure [CORES];
  bit unsure_mute [CORES];
  int vocal_last_key [CORES];
  int last_arrived_seq [CORES];

  // per window records
  int end_cycle_of [CORES][ORDINALS];
  int decision_cycle_of [CORES][ORDINALS];
  int released_start [CORES][ORDINALS];
  int released_end [CORES][ORDINALS];

  injection_t injections [$];

  // statistics
  int stores_accepted [CORES];
  int allocated [CORES];
  int stores_arrived [CORES];
  int rollbacks [CORES];
  int releases [CORES];
  int obligations [CORES];
  int short_closes [CORES];
  bit short_seen [CORES];
  bit short_cleared [CORES];
  int first_store_cycle [CORES];
  int first_load_cycle [CORES];
  int first_read_cycle [CORES];
  int last_store_cycle [CORES];
  int count_hits;
  int count_multiples;
  int count_opens;
  int count_misses;
  int count_open_ends;
  int count_late_rollbacks;
  int count_waits;
  int count_checked;
  int latency_checked;
  int latency_worst;
  int latency_min [CORES];
  int latency_max [CORES];
  int pulse_min;
  int pulse_max;
  int port_count [2];
  int pair_checks;

  // release decision to L2, taken only from empty queues and ready ports
  int l2_busy_cycle;
  int l2_stall_cycle;
  int drain_seq [CORES][$];
  int drain_decided [CORES][$];
  int drain_requests [CORES][$];
  int drain_min [CORES];
  int drain_max [CORES];
  int drain_count [CORES];

  // l2 ports
  int ready_mode [2];
  int ready_permille [2];
  logic [63:0] ready_state;
  bit held_valid [2];
  logic [127:0] held_data [2];

  // failure and random routines

  task automatic fail(input string message);
    if (!failed) begin
      failed = 1;
      $display("BENCH FAIL %s cycle %0d: %s", test_name, cycle, message);
      $finish;
    end
  endtask

  function automatic int unsigned core_random(input int c);
    logic [63:0] x;
    x = timing_state[c];
    x = x ^ (x << 13);
    x = x ^ (x >> 7);
    x = x ^ (x << 17);
    timing_state[c] = x;
    return x[40:9];
  endfunction

  function automatic int unsigned l2_random();
    logic [63:0] x;
    x = ready_state;
    x = x ^ (x << 13);
    x = x ^ (x >> 7);
    x = x ^ (x << 17);
    ready_state = x;
    return x[40:9];
  endfunction

  // program

  function automatic logic [63:0] program_hash(input int c, input int index, input logic [63:0] salt);
    return mix64({seed[c], index} ^ salt);
  endfunction

  function automatic int program_kind(input int c, input int index);
    int r;
    r = int'(program_hash(c, index, 64'h0) % 64'd1000);
    if (index == 0 && first_read[c])
      return KIND_READ;
    foreach (read_points[c][i])
      if (read_points[c][i] == index)
        return KIND_READ;
    if (index < last_until[c])
      return KIND_STORE;
    if (index >= store_until[c])
      return r < 700 ? KIND_LOAD : KIND_NOP;
    if (r < weight_store[c])
      return KIND_STORE;
    r = r - weight_store[c];
    if (r < weight_load[c])
      return KIND_LOAD;
    r = r - weight_load[c];
    if (r < weight_read[c])
      return KIND_READ;
    r = r - weight_read[c];
    if (r < weight_end[c])
      return KIND_END;
    return KIND_NOP;
  endfunction

  function automatic logic [36:0] program_address(input int c, input int index);
    logic [63:0] h;
    logic [36:0] base;
    if (index >= shared_from[c] && index < shared_until[c])
      return shared_address[c];
    h = program_hash(c, index, 64'h5151_7A7A_0F0F_3C3C);
    base = {5'd3, seed[c][15:0], 16'h0000};
    if (address_pool[c] > 0)
      return base + 37'(h % 64'(address_pool[c]));
    return h[36:0];
  endfunction

  function automatic logic [63:0] program_data(input int c, input int index);
    return program_hash(c, index, 64'hC3A5_C85C_97CB_3127);
  endfunction

  function automatic logic [7:0] program_mask(input int c, input int index);
    logic [63:0] h;
    logic [7:0] partial [8];
    partial = '{8'hFF, 8'h0F, 8'hF0, 8'h03, 8'h3C, 8'hC0, 8'h81, 8'hFF};
    h = program_hash(c, index, 64'h1234_5678_9ABC_DEF1);
    case (mask_mode[c])
      1: return partial[h[2:0]];
      2: return h[15:8] | 8'h03;
      default: return 8'hFF;
    endcase
  endfunction

  function automatic bit program_last(input int c, input int index);
    logic [63:0] h;
    foreach (window_ends[c][i])
      if (window_ends[c][i] == index)
        return 1;
    if (index < last_until[c])
      return ((index + 1) % last_every[c]) == 0;
    h = program_hash(c, index, 64'h0BAD_CAFE_F00D_D00D);
    return int'(h % 64'd1000) < last_permille[c];
  endfunction

  function automatic int pair_key(input int c, input int index);
    return phase[c] * PHASE_STRIDE + index;
  endfunction

  function automatic int send_rule(input int c, input int index);
    if (role_unsure[c] && index >= old_roles_until[c])
      return unsure_mute[c] ? SEND_MAY : SEND_MUST;
    if (role[c] == MUTE)
      return SEND_NEVER;
    return SEND_MUST;
  endfunction

  // core model

  task automatic drive_core(input int c);
    bit store_shown;
    store_shown = showing[c] == SHOW_STORE || showing[c] == SHOW_END_PROGRAM || showing[c] == SHOW_END_CORE;
    store_valid[c] <= store_shown;
    store_address[c] <= shown_address[c];
    store_data[c] <= shown_data[c];
    store_mask[c] <= shown_mask[c];
    store_last[c] <= shown_last[c];
    store_epoch[c] <= epoch[c];
    load_valid[c] <= showing[c] == SHOW_LOAD || probe_showing[c];
    load_address[c] <= showing[c] == SHOW_LOAD ? shown_load_address[c] : probe_address[c];
    read_valid[c] <= showing[c] == SHOW_READ || showing[c] == SHOW_EXTRA_READ;
    read_address[c] <= shown_read_address[c];
    read_tag[c] <= shown_tag[c];
    regwrite_valid[c] <= core_random(c) % 2 == 0;
    regwrite_index[c] <= 6'(core_random(c));
    regwrite_data[c] <= {core_random(c), core_random(c)};
    regwrite_epoch[c] <= epoch[c];
  endtask

  // every port of a core in reset is valid with garbage
  task automatic drive_reset_pins(input int c);
    store_valid[c] <= 1'b1;
    store_address[c] <= 37'({core_random(c), core_random(c)});
    store_data[c] <= {core_random(c), core_random(c)};
    store_mask[c] <= 8'(core_random(c)) | 8'h01;
    store_last[c] <= 1'b0;
    store_epoch[c] <= 1'b0;
    load_valid[c] <= 1'b1;
    load_address[c] <= 37'({core_random(c), core_random(c)});
    read_valid[c] <= 1'b1;
    read_address[c] <= 37'({core_random(c), core_random(c)});
    read_tag[c] <= 8'(core_random(c));
    regwrite_valid[c] <= 1'b1;
    regwrite_index[c] <= 6'(core_random(c));
    regwrite_data[c] <= {core_random(c), core_random(c)};
    regwrite_epoch[c] <= 1'b0;
  endtask

  function automatic logic [119:0] request_word(input int c, input bit is_read, input logic [7:0] tag,
                                               input logic [7:0] mask, input logic [36:0] address,
                                               input logic [63:0] data);
    return {2'(c), is_read, tag, mask, address, data};
  endfunction

  // a request held or shown at a reset must never reach L2 after it
  task automatic mark_stale(input int c);
    foreach (requests[c][i])
      stale[request_word(c, requests[c][i].is_read, requests[c][i].tag, requests[c][i].mask,
                         requests[c][i].address, requests[c][i].data)] = cycle;
    if (store_valid[c] === 1'b1 && store_mask[c] != 8'h00)
      stale[request_word(c, 1'b0, 8'h00, store_mask[c], store_address[c], store_data[c])] = cycle;
    if (read_valid[c] === 1'b1)
      stale[request_word(c, 1'b1, read_tag[c], 8'h00, read_address[c], 64'h0)] = cycle;
  endtask

  task automatic clear_core(input int c);
    mark_stale(c);
    closed_windows[c].delete();
    pulse_due[c].delete();
    pulse_cause[c].delete();
    spare_pulses[c] = 0;
    loads[c].delete();
    responses[c].delete();
    held[c].delete();
    rolled[c].delete();
    rolled_cycle[c].delete();
    requests[c].delete();
    drain_seq[c].delete();
    drain_decided[c].delete();
    drain_requests[c].delete();
    open_count[c] = 0;
    since_store[c] = 0;
    need_end[c] = 0;
    showing[c] = SHOW_NONE;
    probe_showing[c] = 0;
    backoff[c] = 0;
    replays[c] = 0;
    extra_reads[c] = 0;
  endtask

  task automatic start_program(input int c);
    active[c] = 1;
    in_reset[c] = 0;
    phase[c] = phase[c] + 1;
    pc[c] = 0;
    ordinal[c] = 0;
    open_count[c] = 0;
    open_start_pc[c] = 0;
    since_store[c] = 0;
    need_end[c] = 0;
    showing[c] = SHOW_NONE;
    backoff[c] = 0;
    replays[c] = 0;
    for (int i = 0; i < ORDINALS; i++) begin
      end_cycle_of[c][i] = -1;
      decision_cycle_of[c][i] = -1;
      released_start[c][i] = -1;
      released_end[c][i] = -1;
    end
  endtask

  task automatic show_empty_mask(input int c, input int kind);
    showing[c] = kind;
    show_pc[c] = pc[c];
    show_injection[c] = -1;
    shown_address[c] = 37'({core_random(c), core_random(c)});
    shown_data[c] = {core_random(c), core_random(c)};
    shown_mask[c] = 8'h00;
    shown_last[c] = 1'b0;
  endtask

  task automatic fetch(input int c);
    int kind;
    int b;
    kind = program_kind(c, pc[c]);
    show_pc[c] = pc[c];
    case (kind)
      KIND_STORE: begin
        showing[c] = SHOW_STORE;
        shown_address[c] = program_address(c, pc[c]);
        shown_data[c] = program_data(c, pc[c]);
        shown_mask[c] = program_mask(c, pc[c]);
        shown_last[c] = program_last(c, pc[c]);
        show_injection[c] = -1;
        foreach (injections[i]) begin
          if (injections[i].core == c && injections[i].pidx == pc[c] && injections[i].state == INJECT_WAITING)
            show_injection[c] = i;
        end
        if (show_injection[c] >= 0) begin
          b = injections[show_injection[c]].bitpos;
          if (b < 64)
            shown_data[c][b] = ~shown_data[c][b];
          else if (b < 101)
            shown_address[c][b - 64] = ~shown_address[c][b - 64];
          else
            shown_mask[c][b - 101] = ~shown_mask[c][b - 101];
        end
        if (stuck_bit[c] >= 0)
          shown_data[c][stuck_bit[c]] = ~shown_data[c][stuck_bit[c]];
      end
      KIND_LOAD: begin
        if (!probe_showing[c]) begin
          showing[c] = SHOW_LOAD;
          shown_load_address[c] = program_address(c, pc[c]);
          if (pc[c] >= store_until[c])
            shown_load_address[c] = shown_load_address[c] + 37'h10_0000;
        end
      end
      KIND_READ: begin
        showing[c] = SHOW_READ;
        shown_read_address[c] = program_address(c, pc[c]);
        shown_tag[c] = program_data(c, pc[c]) >> 56;
      end
      KIND_END:
        show_empty_mask(c, SHOW_END_PROGRAM);
      default:
        showing[c] = SHOW_NOP;
    endcase
  endtask

  task automatic choose_next(input int c);
    bit running;
    running = pc[c] < program_end[c];
    if (showing[c] == SHOW_NONE) begin
      if (backoff[c] > 0)
        backoff[c] = backoff[c] - 1;
      else if (need_end[c])
        show_empty_mask(c, SHOW_END_CORE);
      else if (open_count[c] > 0 && since_store[c] >= IDLE_LIMIT) begin
        need_end[c] = 1;
        obligations[c] = obligations[c] + 1;
        show_empty_mask(c, SHOW_END_CORE);
      end else if (!running) begin
        if (extra_reads[c] > 0) begin
          showing[c] = SHOW_EXTRA_READ;
          shown_read_address[c] = 37'({core_random(c), core_random(c)});
          shown_tag[c] = 8'(core_random(c));
        end else if (open_count[c] > 0)
          showing[c] = SHOW_NOP;
      end else if (pc[c] != halt_pc[c] && int'(core_random(c) % 1000) >= gap_permille[c])
        fetch(c);
    end

    // probe loads check forwarding beside the program
    if (!probe_showing[c] && running && showing[c] != SHOW_LOAD && showing[c] != SHOW_LOAD_WAIT
        && int'(core_random(c) % 1000) < probe_permille[c]) begin
      probe_showing[c] = 1;
      if (probe_pinned[c])
        probe_address[c] = pinned_address[c];
      else if (held[c].size() > 0 && core_random(c) % 2 == 0)
        probe_address[c] = held[c][core_random(c) % held[c].size()].address;
      else
        probe_address[c] = program_address(c, int'(core_random(c) % 4096));
    end
  endtask

  // forwarding scoreboard

  function automatic int requests_ahead(input int c, input int seq);
    int count;
    count = 0;
    foreach (requests[c][i])
      if (!requests[c][i].rolled && requests[c][i].seq < seq)
        count++;
    return count;
  endfunction

  task automatic check_forward(input int c, input response_t r);
    int t;
    int n;
    int low;
    int high;
    int first;
    int count;
    int youngest;
    bit must_open;
    bit may_open;
    bit ok;
    bit open_ok;
    int match_index [$];
    held_store_t view [$];
    t = r.load_cycle;
    ok = 0;

    // a matching store rolled back between the match and the bank A read was the youngest hit,
    // because a rollback discards the youngest windows, so the load must miss
    foreach (rolled[c][i]) begin
      if (rolled[c][i].accept_cycle < t && rolled_cycle[c][i] == t + 2 && rolled[c][i].address == r.address) begin
        count_checked = count_checked + 1;
        count_misses = count_misses + 1;
        count_late_rollbacks = count_late_rollbacks + 1;
        if (r.hit || r.multiple || r.open)
          fail($sformatf("core %0d load of cycle %0d (address %h) is hit %0d multiple %0d open %0d data %h, but its youngest hit (store seq %0d) was rolled back between the match and the bank A read",
                         c, t, r.address, r.hit, r.multiple, r.open, r.data, rolled[c][i].seq));
        return;
      end
    end

    // a rollback shown at the pins after the bank A read of this load leaves the
    // rolled-back stores in its response, so they are tried as held at the load too
    for (int variant = 0; variant < 2 && !ok; variant++) begin
      view.delete();
      match_index.delete();
      foreach (held[c][i])
        if (held[c][i].accept_cycle < t)
          view.push_back(held[c][i]);
      if (variant == 1) begin
        if (rolled[c].size() == 0)
          break;
        foreach (rolled[c][i])
          if (rolled[c][i].accept_cycle < t && rolled_cycle[c][i] >= t + 3)
            view.push_back(rolled[c][i]);
      end
      n = 0;
      low = 0;
      for (int i = 0; i < view.size(); i++) begin
        if (view[i].accept_cycle >= t)
          break;
        n = i + 1;
        if (view[i].arrive_cycle <= t)
          low = i + 1;
        if (view[i].address == r.address)
          match_index.push_back(i);
      end
      if (n - BUFFER_DEPTH > low)
        low = n - BUFFER_DEPTH;
      high = low;
      for (int i = low; i < n; i++) begin
        if (view[i].release_cycle <= t + 6)
          high = i + 1;
      end

      // a store with more older requests short of L2 than the release queue, the output
      // queue and the registers between them can hold is still in the partition
      if (role[c] != MUTE && !role_unsure[c]) begin
        for (int i = low; i < high; i++) begin
          if (requests_ahead(c, view[i].seq) >= QUEUE_DEPTH + 12) begin
            high = i;
            break;
          end
        end
      end

      for (int k = low; k <= high && !ok; k++) begin
        first = -1;
        foreach (match_index[j]) begin
          if (first < 0 && match_index[j] >= k)
            first = j;
        end
        if (first < 0) begin
          ok = !r.hit && !r.multiple && !r.open;
        end else begin
          count = match_index.size() - first;
          youngest = match_index[match_index.size() - 1];
          if (!r.hit) begin
            ok = youngest < high && !r.multiple && !r.open;
          end else begin
            must_open = 0;
            may_open = 0;
            for (int j = first; j < match_index.size(); j++) begin
              if (view[match_index[j]].close_cycle >= t + 2)
                must_open = 1;
              else if (view[match_index[j]].close_cycle >= t - 2)
                may_open = 1;
            end
            open_ok = r.open ? (must_open || may_open) : !must_open;
            ok = r.data == view[youngest].data && r.mask == view[youngest].mask
                 && r.multiple == (count >= 2) && open_ok;
          end
        end
      end
    end

    count_checked = count_checked + 1;
    if (r.hit) count_hits = count_hits + 1;
    else count_misses = count_misses + 1;
    if (r.hit && r.multiple) count_multiples = count_multiples + 1;
    if (r.hit && r.open) count_opens = count_opens + 1;

    if (!ok) begin
      foreach (match_index[j])
        $display("  matching held store seq %0d data %h mask %h accept %0d close %0d release %0d arrive %0d",
                 view[match_index[j]].seq, view[match_index[j]].data, view[match_index[j]].mask,
                 view[match_index[j]].accept_cycle, view[match_index[j]].close_cycle,
                 view[match_index[j]].release_cycle, view[match_index[j]].arrive_cycle);
      if (match_index.size() > 0)
        $display("  youngest candidate seq %0d data %h mask %h close %0d release %0d arrive %0d",
                 view[match_index[match_index.size() - 1]].seq,
                 view[match_index[match_index.size() - 1]].data,
                 view[match_index[match_index.size() - 1]].mask,
                 view[match_index[match_index.size() - 1]].close_cycle,
                 view[match_index[match_index.size() - 1]].release_cycle,
                 view[match_index[match_index.size() - 1]].arrive_cycle);
      fail($sformatf("core %0d forward response to the load of cycle %0d (address %h) is hit %0d multiple %0d open %0d data %h mask %h; %0d held stores match, drain bounds %0d..%0d of %0d",
                     c, t, r.address, r.hit, r.multiple, r.open, r.data, r.mask, match_index.size(), low, high, n));
    end
  endtask

  task automatic decide_load(input int c, input response_t r);
    bit covered;
    covered = r.hit && r.mask == 8'hFF;
    if (!r.hit || covered || (!r.open && !r.multiple)) begin
      pc[c] = show_pc[c] + 1;
      since_store[c] = since_store[c] + 1;
      replays[c] = 0;
      showing[c] = SHOW_NONE;
    end else begin
      showing[c] = SHOW_NONE;
      if (replays[c] == 0)
        wait_start[c] = cycle;
      replays[c] = replays[c] + 1;
      if (cycle - wait_start[c] > 3000)
        fail($sformatf("core %0d load of %h waits more than 3000 cycles for held stores to drain", c, r.address));
      if (r.open) begin
        need_end[c] = 1;
        count_open_ends = count_open_ends + 1;
      end else begin
        backoff[c] = 3;
        count_waits = count_waits + 1;
      end
    end
  endtask

  // windows and decisions

  task automatic close_window(input int c);
    window_t w;
    w.ordinal = ordinal[c];
    w.start_pc = open_start_pc[c];
    w.end_pc = pc[c];
    w.first_seq = open_first_seq[c];
    w.last_seq = next_seq[c] - 1;
    w.close_cycle = cycle;
    w.partner = (role[c] != UNPAIRED && !role_unsure[c]) ? partner[c] : -1;
    w.timed = !role_unsure[c] && (w.partner < 0 || !role_unsure[w.partner]);
    closed_windows[c].push_back(w);
    pulse_due[c].push_back(cycle);
    pulse_cause[c].push_back(close_cause);
    if (w.ordinal < ORDINALS)
      end_cycle_of[c][w.ordinal] = cycle;
    for (int i = held[c].size() - 1; i >= 0; i--) begin
      if (held[c][i].seq < w.first_seq)
        break;
      held[c][i].close_cycle = cycle;
    end
    ordinal[c] = ordinal[c] + 1;
    open_count[c] = 0;
    since_store[c] = 0;
    open_start_pc[c] = pc[c];
    if (closed_windows[c].size() > 11)
      fail($sformatf("core %0d has %0d windows closed and undecided (at most 8, and 3 for decisions on their way)",
                     c, closed_windows[c].size()));
  endtask

  task automatic take_store(input int c);
    held_store_t record;
    request_t request;
    bit close;
    bit empty;
    int next_pc;
    empty = store_mask[c] == 8'h00;
    case (showing[c])
      SHOW_STORE, SHOW_END_PROGRAM: next_pc = show_pc[c] + 1;
      SHOW_END_CORE: next_pc = pc[c];
      default: begin
        fail($sformatf("core %0d store port took a transfer that the core did not show", c));
        return;
      end
    endcase

    close = 0;
    if (!empty) begin
      record.seq = next_seq[c];
      record.address = store_address[c];
      record.data = store_data[c];
      record.mask = store_mask[c];
      record.accept_cycle = cycle;
      record.close_cycle = NEVER;
      record.release_cycle = NEVER;
      record.arrive_cycle = NEVER;
      held[c].push_back(record);
      allocated[c] = allocated[c] + 1;
      while (held[c].size() > BUFFER_DEPTH + 24)
        void'(held[c].pop_front());

      request.seq = next_seq[c];
      request.is_read = 0;
      request.address = store_address[c];
      request.data = store_data[c];
      request.mask = store_mask[c];
      request.tag = 8'h00;
      request.send = send_rule(c, show_pc[c]);
      request.rolled = 0;
      request.order_key = pair_key(c, show_pc[c]);
      request.vocal = (role[c] == MUTE && !role_unsure[c]) ? partner[c] : -1;
      requests[c].push_back(request);
      next_seq[c] = next_seq[c] + 1;

      if (open_count[c] == 0)
        open_first_seq[c] = record.seq;
      open_count[c] = open_count[c] + 1;
      since_store[c] = 0;
      stores_accepted[c] = stores_accepted[c] + 1;
      last_store_cycle[c] = cycle;
      if (first_store_cycle[c] < 0)
        first_store_cycle[c] = cycle;
      if (show_injection[c] >= 0) begin
        injections[show_injection[c]].state = INJECT_FOLDED;
        injections[show_injection[c]].ordinal = ordinal[c];
        injections[show_injection[c]].partner = partner[c];
      end
      if (store_last[c]) begin
        close = 1;
        close_cause = "store with last";
      end else if (open_count[c] == FULL_LIMIT) begin
        close = 1;
        close_cause = "32 stores";
      end else if (open_count[c] == SHORT_LIMIT && window_short[c]) begin
        close = 1;
        close_cause = "8 stores, window_short";
        short_closes[c] = short_closes[c] + 1;
      end
    end else begin
      close = open_count[c] > 0;
      close_cause = showing[c] == SHOW_END_CORE ? "empty mask from the core" : "empty mask in the program";
      if (showing[c] == SHOW_END_PROGRAM)
        since_store[c] = since_store[c] + 1;
      if (showing[c] == SHOW_END_CORE)
        need_end[c] = 0;
    end
    if (trace_cores[c])
      $display("%0d core %0d store pc %0d address %h mask %h last %0d window %0d count %0d short %0d close %0d send %0d",
               cycle, c, show_pc[c], store_address[c], store_mask[c], store_last[c], ordinal[c], open_count[c], window_short[c],
               close, send_rule(c, show_pc[c]));
    pc[c] = next_pc;
    showing[c] = SHOW_NONE;
    if (close)
      close_window(c);
  endtask

  task automatic take_read(input int c, input bit rolled, input int shown);
    request_t request;
    request.seq = next_seq[c];
    request.is_read = 1;
    request.address = read_address[c];
    request.data = 64'h0;
    request.mask = 8'h00;
    request.tag = read_tag[c];
    request.send = SEND_MUST;
    request.rolled = 0;
    request.order_key = 0;
    request.vocal = -1;
    requests[c].push_back(request);
    next_seq[c] = next_seq[c] + 1;
    if (first_read_cycle[c] < 0)
      first_read_cycle[c] = cycle;

    // a read taken with the rollback still enters the release stream, and the core replays it
    if (rolled) begin
      if (shown == SHOW_EXTRA_READ)
        extra_reads[c] = extra_reads[c] - 1;
      else if (shown != SHOW_READ)
        fail($sformatf("core %0d read port took a transfer that the core did not show", c));
      return;
    end
    if (showing[c] == SHOW_READ) begin
      pc[c] = show_pc[c] + 1;
      since_store[c] = since_store[c] + 1;
      showing[c] = SHOW_NONE;
    end else if (showing[c] == SHOW_EXTRA_READ) begin
      extra_reads[c] = extra_reads[c] - 1;
      showing[c] = SHOW_NONE;
    end else
      fail($sformatf("core %0d read port took a transfer that the core did not show", c));

    // an accepted read ends a non-empty open window
    if (trace_cores[c])
      $display("%0d core %0d read pc %0d address %h window %0d count %0d", cycle, c, pc[c] - 1, read_address[c], ordinal[c], open_count[c]);
    if (open_count[c] > 0) begin
      close_cause = "read";
      close_window(c);
    end
  endtask

  task automatic check_latency(input int c, input window_t w);
    int later;
    int p;
    bit older_pending;
    if (!w.timed || w.ordinal >= ORDINALS)
      return;
    p = w.partner;
    later = end_cycle_of[c][w.ordinal];
    if (p >= 0) begin
      if (end_cycle_of[p][w.ordinal] < 0)
        return;
      if (end_cycle_of[p][w.ordinal] > later)
        later = end_cycle_of[p][w.ordinal];
    end
    older_pending = 0;
    if (w.ordinal > 0) begin
      if (decision_cycle_of[c][w.ordinal - 1] < 0 || decision_cycle_of[c][w.ordinal - 1] > later)
        older_pending = 1;
      if (p >= 0 && (decision_cycle_of[p][w.ordinal - 1] < 0 || decision_cycle_of[p][w.ordinal - 1] > later))
        older_pending = 1;
    end
    if (older_pending)
      return;
    latency_checked = latency_checked + 1;
    if (cycle - later > latency_worst)
      latency_worst = cycle - later;
    if (cycle - later < latency_min[c])
      latency_min[c] = cycle - later;
    if (cycle - later > latency_max[c])
      latency_max[c] = cycle - later;
    if (cycle - later > DECISION_LATENCY)
      fail($sformatf("core %0d decision for window %0d came %0d cycles after the later window end (at most %0d)",
                     c, w.ordinal, cycle - later, DECISION_LATENCY));
  endtask

  task automatic take_rollback(input int c, input window_t w);
    int rolled_base;
    bit found;
    int other;
    found = stuck_bit[c] >= 0 || (partner[c] >= 0 && stuck_bit[partner[c]] >= 0);
    foreach (injections[i]) begin
      if (injections[i].state == INJECT_FOLDED && (injections[i].core == c || injections[i].partner == c)) begin
        if (injections[i].ordinal == w.ordinal) begin
          found = 1;
          injections[i].seen[c] = 1'b1;
          other = injections[i].core == c ? injections[i].partner : injections[i].core;
          if (other < 0 || injections[i].seen[other])
            injections[i].state = INJECT_ROLLED;
        end else if (injections[i].core == c && injections[i].ordinal > w.ordinal)
          injections[i].state = INJECT_DISCARDED;
      end
    end
    if (!found)
      fail($sformatf("core %0d got a rollback for window %0d, which holds the same stores in both partners", c, w.ordinal));

    if (last_arrived_seq[c] >= w.first_seq)
      fail($sformatf("core %0d: a request younger than the first store of rolled-back window %0d reached L2", c, w.ordinal));
    for (int i = requests[c].size() - 1; i >= 0; i--) begin
      if (requests[c][i].seq < w.first_seq)
        break;
      if (!requests[c][i].is_read)
        requests[c][i].rolled = 1;
    end
    while (rolled[c].size() > 0 && rolled_cycle[c][0] < cycle - 16) begin
      void'(rolled[c].pop_front());
      void'(rolled_cycle[c].pop_front());
    end
    rolled_base = rolled[c].size();
    while (held[c].size() > 0 && held[c][held[c].size() - 1].seq >= w.first_seq) begin
      rolled[c].insert(rolled_base, held[c].pop_back());
      rolled_cycle[c].insert(rolled_base, cycle);
      allocated[c] = allocated[c] - 1;
    end
    closed_windows[c].delete();

    // the partition applies the rollback two cycles before the pins show it, so a
    // window end taken in those cycles is discarded and may give no window_closed
    spare_pulses[c] = 0;
    while (pulse_due[c].size() > 0 && pulse_due[c][pulse_due[c].size() - 1] >= cycle - 2) begin
      void'(pulse_due[c].pop_back());
      void'(pulse_cause[c].pop_back());
      spare_pulses[c] = spare_pulses[c] + 1;
    end
    spare_until[c] = cycle + PULSE_TIMEOUT;
    pc[c] = w.start_pc;
    ordinal[c] = w.ordinal;
    open_count[c] = 0;
    open_start_pc[c] = w.start_pc;
    since_store[c] = 0;
    need_end[c] = 0;
    showing[c] = SHOW_NONE;
    backoff[c] = 0;
    replays[c] = 0;
    for (int i = 0; i < loads[c].size(); i++)
      loads[c][i].from_program = 0;
  endtask

  task automatic take_release(input int c, input window_t w);
    int p;
    bit quiet;

    // a release counts for the drain latency when no request has been on L2 and both ports have
    // been ready for 30 cycles, so that the release queue and the output queues are empty
    quiet = role[c] != MUTE && !role_unsure[c] && cycle - l2_busy_cycle >= 30;
    foreach (requests[c][i])
      if (requests[c][i].is_read && requests[c][i].seq < w.first_seq)
        quiet = 0;
    if (quiet) begin
      drain_seq[c].push_back(w.first_seq);
      drain_decided[c].push_back(cycle);
      drain_requests[c].push_back(port_count[0] + port_count[1]);
    end
    foreach (injections[i]) begin
      if (injections[i].state == INJECT_FOLDED && (injections[i].core == c || injections[i].partner == c)
          && injections[i].ordinal == w.ordinal && !injections[i].seen[c])
        fail($sformatf("core %0d window %0d was released though its store at program index %0d differs in bit %0d from the partner's",
                       c, w.ordinal, injections[i].pidx, injections[i].bitpos));
    end
    for (int i = held[c].size() - 1; i >= 0; i--) begin
      if (held[c][i].seq < w.first_seq)
        break;
      if (held[c][i].seq <= w.last_seq)
        held[c][i].release_cycle = cycle;
    end
    if (w.ordinal < ORDINALS) begin
      released_start[c][w.ordinal] = w.start_pc;
      released_end[c][w.ordinal] = w.end_pc;
      p = w.partner;
      if (p >= 0 && released_end[p][w.ordinal] >= 0 && phase[p] == phase[c]) begin
        if (released_start[p][w.ordinal] != w.start_pc || released_end[p][w.ordinal] != w.end_pc)
          fail($sformatf("window %0d spans program %0d..%0d at core %0d and %0d..%0d at core %0d",
                         w.ordinal, w.start_pc, w.end_pc - 1, c,
                         released_start[p][w.ordinal], released_end[p][w.ordinal] - 1, p));
      end
    end
    if (w.partner >= 0 && (stuck_bit[c] >= 0 || stuck_bit[w.partner] >= 0))
      fail($sformatf("core %0d window %0d was released though one partner inverts a data bit in every store", c, w.ordinal));
  endtask

  task automatic take_decision(input int c, output bit rolled);
    window_t w;
    rolled = 0;
    if (closed_windows[c].size() == 0) begin
      fail($sformatf("core %0d got a decision with no window closed and undecided", c));
      return;
    end
    w = closed_windows[c].pop_front();
    if (pulse_due[c].size() > 0 && pulse_due[c][0] <= w.close_cycle)
      fail($sformatf("core %0d decision for window %0d while the window_closed for the window end (%s) in cycle %0d is missing",
                     c, w.ordinal, pulse_cause[c][0], pulse_due[c][0]));
    if (trace_cores[c])
      $display("%0d core %0d decision window %0d rollback %0d epoch %0d", cycle, c, w.ordinal, decision_rollback[c], core_epoch[c]);
    check_latency(c, w);
    if (w.ordinal < ORDINALS)
      decision_cycle_of[c][w.ordinal] = cycle;
    if (decision_rollback[c]) begin
      if (core_epoch[c] == epoch[c])
        fail($sformatf("core %0d epoch did not flip with the rollback decision", c));
      epoch[c] = core_epoch[c];
      rollbacks[c] = rollbacks[c] + 1;
      take_rollback(c, w);
      rolled = 1;
    end else begin
      if (core_epoch[c] != epoch[c])
        fail($sformatf("core %0d epoch changed with a release decision", c));
      releases[c] = releases[c] + 1;
      take_release(c, w);
    end
  endtask

  task automatic core_edge(input int c);
    bit store_fire;
    bit load_fire;
    bit read_fire;
    bit rolled;
    int shown;
    load_t load;
    response_t response;

    if (!active[c])
      return;
    store_fire = store_valid[c] && store_ready[c];
    load_fire = load_valid[c] && load_ready[c];
    read_fire = read_valid[c] && read_ready[c];
    shown = showing[c];

    if (window_short[c])
      short_seen[c] = 1;
    else if (short_seen[c])
      short_cleared[c] = 1;

    rolled = 0;
    if (decision_valid[c])
      take_decision(c, rolled);
    else if (core_epoch[c] != epoch[c])
      fail($sformatf("core %0d epoch changed without a rollback decision", c));

    // window end pulses come after the transfer that ends the window
    if (window_closed[c] && trace_cores[c])
      $display("%0d core %0d window_closed", cycle, c);
    if (window_closed[c]) begin
      if (pulse_due[c].size() == 0 && spare_pulses[c] > 0 && cycle <= spare_until[c])
        spare_pulses[c] = spare_pulses[c] - 1;
      else if (pulse_due[c].size() == 0)
        fail($sformatf("core %0d window_closed without a window end (open window %0d holds %0d stores, window_short %0d)",
                       c, ordinal[c], open_count[c], window_short[c]));
      else begin
        if (cycle - pulse_due[c][0] < pulse_min)
          pulse_min = cycle - pulse_due[c][0];
        if (cycle - pulse_due[c][0] > pulse_max)
          pulse_max = cycle - pulse_due[c][0];
        void'(pulse_due[c].pop_front());
        void'(pulse_cause[c].pop_front());
      end
    end
    if (pulse_due[c].size() > 0 && cycle - pulse_due[c][0] > PULSE_TIMEOUT)
      fail($sformatf("core %0d no window_closed within %0d cycles of the window end (%s) in cycle %0d",
                     c, PULSE_TIMEOUT, pulse_cause[c][0], pulse_due[c][0]));

    if (store_fire && !rolled) begin
      if (store_epoch[c] != core_epoch[c])
        fail($sformatf("core %0d store with epoch %0d was dropped though no rollback was shown", c, store_epoch[c]));
      else
        take_store(c);
    end

    // forward responses come exactly four cycles after the load
    if (forward_valid[c]) begin
      if (loads[c].size() == 0)
        fail($sformatf("core %0d forward response without a load", c));
      else begin
        load = loads[c].pop_front();
        if (cycle != load.cycle + RESPONSE_LATENCY)
          fail($sformatf("core %0d forward response %0d cycles after the load (expected %0d)",
                         c, cycle - load.cycle, RESPONSE_LATENCY));
        response.load_cycle = load.cycle;
        response.address = load.address;
        response.cycle = cycle;
        response.hit = forward_hit[c];
        response.multiple = forward_multiple[c];
        response.open = forward_open[c];
        response.data = forward_data[c];
        response.mask = forward_mask[c];
        responses[c].push_back(response);
        if (load.from_program && showing[c] == SHOW_LOAD_WAIT)
          decide_load(c, response);
      end
    end
    if (loads[c].size() > 0 && cycle > loads[c][0].cycle + RESPONSE_LATENCY)
      fail($sformatf("core %0d no forward response for the load of cycle %0d", c, loads[c][0].cycle));
    if (load_fire) begin
      load.cycle = cycle;
      load.address = load_address[c];
      load.from_program = showing[c] == SHOW_LOAD;
      loads[c].push_back(load);
      if (first_load_cycle[c] < 0)
        first_load_cycle[c] = cycle;
      if (showing[c] == SHOW_LOAD)
        showing[c] = SHOW_LOAD_WAIT;
      else
        probe_showing[c] = 0;
    end
    while (responses[c].size() > 0 && cycle >= responses[c][0].cycle + 2)
      check_forward(c, responses[c].pop_front());

    if (read_fire)
      take_read(c, rolled, shown);

    if (showing[c] == SHOW_NOP) begin
      pc[c] = pc[c] + 1;
      since_store[c] = since_store[c] + 1;
      showing[c] = SHOW_NONE;
    end

    choose_next(c);
    drive_core(c);
  endtask

  // l2 model

  task automatic note_drain(input int c, input int latency);
    drain_count[c] = drain_count[c] + 1;
    if (latency < drain_min[c])
      drain_min[c] = latency;
    if (latency > drain_max[c])
      drain_max[c] = latency;
  endtask

  task automatic take_request(input int p, input logic [127:0] word);
    int c;
    bit is_read;
    bit match;
    request_t head;
    c = word[119:118];
    is_read = word[117];
    port_count[p] = port_count[p] + 1;
    if (word[127:120] != 8'h00)
      fail($sformatf("L2 port %0d request with bits 127:120 set: %h", p, word));
    if (stale.exists(word[119:0])) begin
      fail($sformatf("L2 port %0d %0s of %0score %0d from before the fabric reset of cycle %0d reached L2 %0d cycles after it: address %h data %h mask %h tag %h",
                     p, is_read ? "read" : "store", !is_read && role[c] == MUTE ? "mute " : "", c, stale[word[119:0]],
                     cycle - stale[word[119:0]], word[100:64], word[63:0], word[108:101], word[116:109]));
      return;
    end
    if (is_read && (word[63:0] != 64'h0 || word[108:101] != 8'h00))
      fail($sformatf("L2 port %0d read of core %0d with data or mask: %h", p, c, word));
    if (!is_read && (word[116:109] != 8'h00 || word[108:101] == 8'h00))
      fail($sformatf("L2 port %0d store of core %0d with a tag or an empty mask: %h", p, c, word));

    forever begin
      if (requests[c].size() == 0) begin
        fail($sformatf("L2 port %0d unexpected %s of core %0d: address %h data %h mask %h tag %h",
                       p, is_read ? "read" : "store", c, word[100:64], word[63:0], word[108:101], word[116:109]));
        return;
      end
      head = requests[c][0];
      if (head.rolled) begin
        void'(requests[c].pop_front());
        continue;
      end
      match = head.is_read == is_read && head.address == word[100:64] && head.data == word[63:0]
              && head.mask == word[108:101] && head.tag == word[116:109];

      // stores of a mute core stay out of L2, and its reads follow the vocal copies
      if (!head.is_read && head.send == SEND_NEVER) begin
        if (match) begin
          fail($sformatf("L2 port %0d store of mute core %0d reached L2: address %h data %h", p, c, word[100:64], word[63:0]));
          return;
        end
        if (is_read && head.vocal >= 0) begin
          pair_checks = pair_checks + 1;
          if (vocal_last_key[head.vocal] < head.order_key)
            fail($sformatf("L2 port %0d read of mute core %0d reached L2 before core %0d's copy of the older store at program index %0d",
                           p, c, head.vocal, head.order_key % PHASE_STRIDE));
        end
        void'(requests[c].pop_front());
        continue;
      end
      if (!match && head.send == SEND_MAY) begin
        void'(requests[c].pop_front());
        continue;
      end
      if (!match) begin
        fail($sformatf("L2 port %0d core %0d out of order: got %s address %h data %h mask %h tag %h, expected %s address %h data %h mask %h tag %h",
                       p, c, is_read ? "read" : "store", word[100:64], word[63:0], word[108:101], word[116:109],
                       head.is_read ? "read" : "store", head.address, head.data, head.mask, head.tag));
        return;
      end
      void'(requests[c].pop_front());
      last_arrived_seq[c] = head.seq;
      if (!is_read) begin
        while (drain_seq[c].size() > 0 && drain_seq[c][0] <= head.seq) begin
          if (drain_seq[c][0] == head.seq && port_count[0] + port_count[1] == drain_requests[c][0] + 1
              && l2_stall_cycle < drain_decided[c][0] - 30)
            note_drain(c, cycle - drain_decided[c][0]);
          void'(drain_seq[c].pop_front());
          void'(drain_decided[c].pop_front());
          void'(drain_requests[c].pop_front());
        end
        stores_arrived[c] = stores_arrived[c] + 1;
        vocal_last_key[c] = head.order_key;
        for (int i = 0; i < held[c].size(); i++) begin
          if (held[c][i].seq == head.seq)
            held[c][i].arrive_cycle = cycle;
        end
      end
      return;
    end
  endtask

  task automatic l2_edge();
    bit fire [2];
    if (l2_ready != 2'b11)
      l2_stall_cycle = cycle;
    if (l2_valid != 2'b00 || l2_ready != 2'b11)
      l2_busy_cycle = cycle;
    for (int p = 0; p < 2; p++) begin
      if (held_valid[p] && !(l2_valid[p] && l2_data[p] == held_data[p]))
        fail($sformatf("L2 port %0d withdrew or changed its request before ready", p));
      fire[p] = l2_valid[p] && l2_ready[p];
      held_valid[p] = l2_valid[p] && !l2_ready[p];
      held_data[p] = l2_data[p];
    end
    if (fire[0] && fire[1] && l2_data[0][119:118] == l2_data[1][119:118])
      fail($sformatf("core %0d has requests on both L2 ports at once", l2_data[0][119:118]));

    // stores first, so that a mute read sees the vocal store of the same cycle
    for (int pass = 0; pass < 2; pass++) begin
      for (int p = 0; p < 2; p++) begin
        if (fire[p] && l2_data[p][117] == pass[0])
          take_request(p, l2_data[p]);
      end
    end
  endtask

  // fabric reset as the cores and L2 see it

  task automatic reset_edge();
    if (reset_edges == 0 && checking) begin
      l2_edge();
      for (int c = 0; c < CORES; c++) begin
        if (active[c] || in_reset[c]) begin
          clear_core(c);
          in_reset[c] = 1;
          active[c] = 0;
          epoch[c] = 0;
        end
      end
    end
    // the L2 valids drop at the first edge of the reset; the partitions take
    // the reset one edge later through their own reset register
    if (reset_edges >= 1 && rst_n !== 1'b1) begin
      if (l2_valid != 2'b00)
        fail("L2 valid after the first clk edge of rst_n");
    end

    // rst_n released between edges while the cores still wait
    if (reset_edges >= 1 && rst_n === 1'b1)
      l2_edge();
    if (reset_edges >= 2 && rst_n !== 1'b1) begin
      outputs_known = 1;
      for (int c = 0; c < CORES; c++) begin
        if (store_ready[c] || load_ready[c] || read_ready[c] || regwrite_ready[c])
          fail($sformatf("core %0d port ready after the second clk edge of rst_n (store %0d load %0d read %0d regwrite %0d)",
                         c, store_ready[c], load_ready[c], read_ready[c], regwrite_ready[c]));
      end
    end
    if (rst_n !== 1'b1) begin
      held_valid[0] = 0;
      held_valid[1] = 0;
    end
    reset_edges = reset_edges + 1;

    for (int c = 0; c < CORES; c++) begin
      if (in_reset[c] && rst_n !== 1'b1)
        drive_reset_pins(c);
      else if (in_reset[c]) begin
        store_valid[c] <= 1'b0;
        load_valid[c] <= 1'b0;
        read_valid[c] <= 1'b0;
        regwrite_valid[c] <= 1'b0;
      end
    end
    if (release_pending) begin
      release_pending = 0;
      reset_hold = 0;
      rst_n <= 1'b1;
      reset_end_cycle = cycle + 1;
      for (int c = 0; c < CORES; c++) begin
        in_reset[c] = 0;
        if (restart_after_reset[c]) begin
          seed[c] = reset_seed[c];
          program_end[c] = reset_length[c];
          start_program(c);
          epoch[c] = 0;
          first_store_cycle[c] = -1;
          first_load_cycle[c] = -1;
          first_read_cycle[c] = -1;
          choose_next(c);
          if (probe_at_start[c] && showing[c] != SHOW_LOAD) begin
            probe_showing[c] = 1;
            probe_address[c] = program_address(c, 0);
          end
          drive_core(c);
        end else begin
          store_valid[c] <= 1'b0;
          load_valid[c] <= 1'b0;
          read_valid[c] <= 1'b0;
          regwrite_valid[c] <= 1'b0;
        end
      end
    end
  endtask

  always @(posedge clk) begin
    if (rst_n !== 1'b1 || reset_hold)
      reset_edge();
    else begin
      reset_edges = 0;
      if (checking) begin
        l2_edge();
        for (int c = 0; c < CORES; c++) begin
          if (start_request[c]) begin
            start_request[c] = 0;
            start_program(c);
          end
          core_edge(c);
          if (outputs_known && regwrite_ready[c])
            fail($sformatf("core %0d regwrite_ready is 1 in the base revision", c));
        end
      end
    end

    for (int p = 0; p < 2; p++) begin
      case (ready_mode[p])
        0: l2_ready[p] <= 1'b1;
        1: l2_ready[p] <= int'(l2_random() % 1000) < ready_permille[p];
        default: l2_ready[p] <= 1'b0;
      endcase
    end

    if (cycle > watchdog_cycles) begin
      show_cores();
      fail($sformatf("watchdog: the run did not finish within %0d cycles", watchdog_cycles));
    end
    cycle = cycle + 1;
  end

  // apb driver

  // the apb pins are driven from the apb_clk process only, so that a
  // request from the test sequence is seen by the design one edge later
  bit apb_request;
  bit apb_request_write;
  logic [11:0] apb_request_address;
  logic [31:0] apb_request_wdata;
  bit apb_done;
  logic [31:0] apb_result_rdata;
  logic apb_result_error;
  bit apb_release_request;
  int apb_state;
  int apb_waits;
  real apb_sample_ns;
  real irq_rise_ns;

  always @(posedge irq_error)
    irq_rise_ns = $realtime;

  always @(posedge apb_clk) begin
    if (apb_release_request) begin
      apb_rst_n <= 1'b1;
      apb_release_request = 0;
    end
    case (apb_state)
      0: begin
        if (apb_request) begin
          apb_request = 0;
          apb_psel <= 1'b1;
          apb_penable <= 1'b0;
          apb_pwrite <= apb_request_write;
          apb_paddr <= apb_request_address;
          apb_pwdata <= apb_request_wdata;
          apb_state = 1;
        end
      end
      1: begin
        apb_sample_ns = $realtime;
        apb_penable <= 1'b1;
        apb_state = 2;
      end
      default: begin
        apb_waits = apb_waits + 1;
        if (apb_waits > 8)
          fail("APB transfer waited more than 8 apb_clk cycles for pready");
        if (apb_pready === 1'b1) begin
          apb_waits = 0;
          apb_result_rdata = apb_prdata;
          apb_result_error = apb_pslverr;
          apb_psel <= 1'b0;
          apb_penable <= 1'b0;
          apb_done = 1;
          apb_state = 0;
        end
      end
    endcase
  end

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output logic error);
    @(negedge apb_clk);
    apb_request_write = write;
    apb_request_address = address;
    apb_request_wdata = wdata;
    apb_done = 0;
    apb_request = 1;
    do @(negedge apb_clk); while (!apb_done);
    apb_done = 0;
    rdata = apb_result_rdata;
    error = apb_result_error;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] wdata, input bit expect_error);
    logic [31:0] rdata;
    logic error;
    apb_access(1'b1, address, wdata, rdata, error);
    if (error !== expect_error)
      fail($sformatf("APB write of %h to %h gave PSLVERR %b, expected %0d", wdata, address, error, expect_error));
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] rdata);
    logic error;
    apb_access(1'b0, address, 32'h0, rdata, error);
    if (error !== 1'b0)
      fail($sformatf("APB read of %h gave PSLVERR", address));
  endtask

  task automatic apb_expect(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask);
    logic [31:0] rdata;
    apb_read(address, rdata);
    if ((rdata & mask) !== (expected & mask))
      fail($sformatf("APB read of %h gave %h, expected %h (mask %h)", address, rdata, expected, mask));
  endtask

  // pairing

  function automatic logic [4:0] paired_flags(input logic [31:0] word);
    logic [4:0] flags;
    flags = '0;
    if (word[0]) begin
      flags[1 + word[2:1]] = 1'b1;
      flags[1 + word[4:3]] = 1'b1;
    end
    if (word[8]) begin
      flags[1 + word[10:9]] = 1'b1;
      flags[1 + word[12:11]] = 1'b1;
    end
    return flags;
  endfunction

  int new_role [CORES];
  int new_partner [CORES];

  task automatic decode_roles(input logic [31:0] word);
    for (int c = 0; c < CORES; c++) begin
      new_role[c] = UNPAIRED;
      new_partner[c] = -1;
    end
    if (word[0]) begin
      new_role[word[2:1]] = VOCAL;
      new_role[word[4:3]] = MUTE;
      new_partner[word[2:1]] = word[4:3];
      new_partner[word[4:3]] = word[2:1];
    end
    if (word[8]) begin
      new_role[word[10:9]] = VOCAL;
      new_role[word[12:11]] = MUTE;
      new_partner[word[10:9]] = word[12:11];
      new_partner[word[12:11]] = word[10:9];
    end
  endtask

  task automatic begin_pairing(input logic [31:0] word);
    $display("%0d pairing change to %h", cycle, word);
    decode_roles(word);
    @(negedge clk);
    for (int c = 0; c < CORES; c++) begin
      if (new_role[c] != role[c] || new_partner[c] != partner[c]) begin
        role_unsure[c] = 1;
        unsure_mute[c] = new_role[c] == MUTE || role[c] == MUTE;
      end
    end
    apb_write(REG_PAIRING, word, 1'b0);
  endtask

  task automatic finish_pairing(input logic [31:0] word);
    logic [31:0] status;
    logic [4:0] flags;
    int polls;
    flags = paired_flags(word);
    polls = 0;
    do begin
      repeat (3) @(posedge apb_clk);
      apb_read(REG_STATUS, status);
      polls = polls + 1;
      if (polls > 400)
        fail($sformatf("pairing change to %h still pending after %0d status reads (status %h)", word, polls, status));
    end while (status[0] !== 1'b0 || status[4:1] !== flags[4:1]);
    apb_expect(REG_PAIRING, word, 32'hFFFF_FFFF);
    $display("%0d pairing change to %h applied", cycle, word);
    repeat (30) @(posedge clk);
    @(negedge clk);
    for (int c = 0; c < CORES; c++) begin
      role[c] = new_role[c];
      partner[c] = new_partner[c];
      role_unsure[c] = 0;
    end
  endtask

  task automatic set_pairing(input logic [31:0] word);
    begin_pairing(word);
    finish_pairing(word);
  endtask

  // test routines

  task automatic profile(input int c, input int stores, input int loads_permille, input int reads,
                         input int ends, input int last, input int pool, input int masks);
    weight_store[c] = stores;
    weight_load[c] = loads_permille;
    weight_read[c] = reads;
    weight_end[c] = ends;
    last_permille[c] = last;
    address_pool[c] = pool;
    mask_mode[c] = masks;
    last_every[c] = 1;
    last_until[c] = 0;
    store_until[c] = 32'h7fff_ffff;
    first_read[c] = 0;
    halt_pc[c] = -1;
    stuck_bit[c] = -1;
    window_ends[c].delete();
    read_points[c].delete();
    old_roles_until[c] = 0;
    shared_from[c] = 0;
    shared_until[c] = 0;
    probe_pinned[c] = 0;
  endtask

  task automatic add_injection(input int c, input int index, input int bitpos);
    injection_t injection;
    injection.core = c;
    injection.partner = -1;
    injection.pidx = index;
    injection.bitpos = bitpos;
    injection.state = INJECT_WAITING;
    injection.ordinal = -1;
    injection.seen = '0;
    injections.push_back(injection);
  endtask

  task automatic start_core(input int c, input logic [31:0] program_seed, input int length);
    @(negedge clk);
    seed[c] = program_seed;
    program_end[c] = length;
    start_request[c] = 1;
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
    @(negedge clk);
  endtask

  function automatic bit core_idle(input int c);
    if (!active[c])
      return 1;
    return pc[c] >= program_end[c] && open_count[c] == 0 && closed_windows[c].size() == 0
           && loads[c].size() == 0 && responses[c].size() == 0 && showing[c] == SHOW_NONE
           && !probe_showing[c] && extra_reads[c] == 0 && pulse_due[c].size() == 0;
  endfunction

  function automatic int waiting_requests(input int c);
    int count;
    count = 0;
    for (int i = 0; i < requests[c].size(); i++) begin
      if (!requests[c][i].rolled && requests[c][i].send == SEND_MUST)
        count = count + 1;
    end
    return count;
  endfunction

  function automatic bit all_sent();
    for (int c = 0; c < CORES; c++) begin
      if (waiting_requests(c) != 0)
        return 0;
    end
    return 1;
  endfunction

  task automatic show_cores();
    for (int c = 0; c < CORES; c++)
      $display("  core %0d: pc %0d of %0d, open window %0d stores, undecided %0d, showing %0d (store_ready %0d read_ready %0d), requests for L2 %0d, last store cycle %0d",
               c, pc[c], program_end[c], open_count[c], closed_windows[c].size(), showing[c], store_ready[c], read_ready[c],
               waiting_requests(c), last_store_cycle[c]);
  endtask

  task automatic wait_idle(input int timeout);
    int waited;
    bit done;
    waited = 0;
    do begin
      @(negedge clk);
      done = all_sent();
      for (int c = 0; c < CORES; c++) begin
        if (!core_idle(c))
          done = 0;
      end
      waited = waited + 1;
      if (waited > timeout) begin
        show_cores();
        fail($sformatf("hang: cores and L2 not idle %0d cycles after the end of the programs", timeout));
      end
    end while (!done);
  endtask

  task automatic finish_run();
    int idle_arrivals;
    idle_arrivals = port_count[0] + port_count[1];
    wait_cycles(60);
    if (port_count[0] + port_count[1] != idle_arrivals)
      fail("L2 requests after every expected request had arrived");
    for (int c = 0; c < CORES; c++) begin
      if (role[c] != UNPAIRED && epoch[c] != epoch[partner[c]])
        fail($sformatf("partners %0d and %0d end in different epochs", c, partner[c]));
    end
    $display("stores accepted %0d %0d %0d %0d, arrived at L2 %0d %0d %0d %0d, releases %0d %0d %0d %0d, rollbacks %0d %0d %0d %0d",
             stores_accepted[0], stores_accepted[1], stores_accepted[2], stores_accepted[3],
             stores_arrived[0], stores_arrived[1], stores_arrived[2], stores_arrived[3],
             releases[0], releases[1], releases[2], releases[3],
             rollbacks[0], rollbacks[1], rollbacks[2], rollbacks[3]);
    $display("forward responses %0d (hits %0d, multiple %0d, open %0d, misses %0d), load waits %0d, window ends for loads %0d",
             count_checked, count_hits, count_multiples, count_opens, count_misses, count_waits, count_open_ends);
    $display("decision latency checked %0d times, worst %0d cycles; L2 requests on ports %0d %0d; mute stores checked against vocal copies %0d",
             latency_checked, latency_worst, port_count[0], port_count[1], pair_checks);
    $display("measured: window end to window_closed %0d..%0d cycles; window end to decision, nothing older pending: core 0 %0d..%0d, core 1 %0d..%0d, core 2 %0d..%0d, core 3 %0d..%0d cycles",
             pulse_min, pulse_max, latency_min[0], latency_max[0], latency_min[1], latency_max[1],
             latency_min[2], latency_max[2], latency_min[3], latency_max[3]);
    for (int c = 0; c < CORES; c++) begin
      if (drain_count[c] == 0)
        $display("latency: partition %0d release decision to l2_write valid not measured, no release met empty queues", c);
      else if (drain_min[c] == drain_max[c])
        $display("latency: partition %0d release decision to l2_write valid %0d cycles, from %0d releases", c, drain_min[c], drain_count[c]);
      else
        $display("latency: partition %0d release decision to l2_write valid %0d to %0d cycles, from %0d releases",
                 c, drain_min[c], drain_max[c], drain_count[c]);
    end
    $display("BENCH PASS");
    $finish;
  endtask

  task automatic bench_reset();
    rst_n = 1'b0;
    apb_rst_n = 1'b0;
    repeat (6) @(posedge apb_clk);
    @(negedge apb_clk);
    apb_release_request = 1;
    repeat (3) @(posedge apb_clk);
    @(negedge clk);
    release_pending = 1;
    while (release_pending)
      @(negedge clk);
    checking = 1;
    wait_cycles(10);
  endtask

  // asserted between clock edges, released by the clk process at an edge
  task automatic fabric_reset(input int hold_cycles);
    @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b0;
    repeat (hold_cycles) @(posedge clk);
    @(negedge clk);
    release_pending = 1;
    while (release_pending)
      @(negedge clk);
  endtask

  // rst_n low for low_ns and released between clk edges. the cores are held until every port has dropped,
  // and then until every port is ready again, or with early set they start at once and show their first
  // requests to ports not yet ready. store_edge is the clk edge from the release, the first being 1, after
  // which every store port is ready. a pulse shorter than a cycle drops the ready registers only after its
  // release
  task automatic pulse_fabric_reset(input real low_ns, input bit early, output int store_edge);
    bit dropped;
    int edges;
    @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b0;
    reset_hold = 1;
    #(low_ns);
    rst_n = 1'b1;
    edges = 0;
    store_edge = 0;
    dropped = 0;
    do begin
      @(posedge clk);
      edges = edges + 1;
      @(negedge clk);
      if (store_ready == '0 && load_ready == '0 && read_ready == '0) begin
        if (early && !dropped)
          release_pending = 1;
        dropped = 1;
      end
      if (dropped && &store_ready && store_edge == 0)
        store_edge = edges;
      if (!dropped && edges >= 8)
        fail($sformatf("core ports still ready %0d clk edges after a fabric reset of %0.2f ns (store %b load %b read %b)",
                       edges, low_ns, store_ready, load_ready, read_ready));
      if (edges > 400)
        fail($sformatf("core ports not all ready 400 clk edges after rst_n was released (store %b load %b read %b)",
                       store_ready, load_ready, read_ready));
    end while (!dropped || !(&store_ready && &load_ready && &read_ready));
    if (!early) begin
      release_pending = 1;
      while (release_pending)
        @(negedge clk);
    end
  endtask

  // reset lengths and phases, and the edges from the release to ready by length
  localparam int RESET_LENGTHS = 40;
  logic [63:0] reset_state;
  int ready_fewest [RESET_LENGTHS + 1];
  int ready_most [RESET_LENGTHS + 1];
  int ready_resets [RESET_LENGTHS + 1];

  function automatic int unsigned reset_random();
    reset_state = mix64(reset_state);
    return reset_state[40:9];
  endfunction

  // length 0 is a pulse between two clk edges, which pulse_fabric_reset starts 0.3 of a period after one
  function automatic real reset_low_ns(input int length);
    if (length == 0)
      return period_ns * (0.05 + 0.0005 * real'(reset_random() % 1000));
    return period_ns * length;
  endfunction

  function automatic string reset_name(input int length);
    if (length == 0)
      return "a pulse between two clk edges";
    if (length == 1)
      return "1 clk cycle";
    return $sformatf("%0d clk cycles", length);
  endfunction

  // the exchange with the apb domain repeats every few apb_clk periods from the previous reset, which the
  // steps of a test follow closely, so the reset is moved by up to 8 periods as well as within one
  task automatic random_fabric_reset(input real low_ns, input bit early, output int store_edge);
    repeat (1 + reset_random() % 8) @(posedge apb_clk);
    #(0.01 * (reset_random() % 1000));
    pulse_fabric_reset(low_ns, early, store_edge);
  endtask

  task automatic note_ready(input int length, input int edges);
    if (ready_resets[length] == 0 || edges < ready_fewest[length])
      ready_fewest[length] = edges;
    if (ready_resets[length] == 0 || edges > ready_most[length])
      ready_most[length] = edges;
    ready_resets[length] = ready_resets[length] + 1;
  endtask

  task automatic show_ready(input int first, input int last, input string name);
    int fewest;
    int most;
    int resets;
    fewest = NEVER;
    most = 0;
    resets = 0;
    for (int length = first; length <= last; length++) begin
      if (ready_resets[length] > 0) begin
        if (ready_fewest[length] < fewest)
          fewest = ready_fewest[length];
        if (ready_most[length] > most)
          most = ready_most[length];
        resets = resets + ready_resets[length];
      end
    end
    $display("measured: rst_n low for %0s, every core store port ready after clk edge %0d to %0d from the release (%0d resets at random phases of apb_clk)",
             name, fewest, most, resets);
  endtask

  // runs

  task automatic run_workload();
    int from_cycle;
    int to_cycle;
    int counted [CORES];
    real rate;
    watchdog_cycles = 6000;
    set_pairing(pairing_word(1, 0, 1, 1, 2, 3));
    for (int c = 0; c < CORES; c++) begin
      profile(c, 990, 0, 10, 0, 2, 0, 1);
      probe_permille[c] = 300;
    end
    start_core(0, 32'h1111, 2700);
    start_core(2, 32'h2222, 2700);
    wait_cycles(3);
    start_core(1, 32'h1111, 2700);
    wait_cycles(3);
    start_core(3, 32'h2222, 2700);

    // steady state after warm-up
    wait_cycles(400);
    from_cycle = cycle;
    for (int c = 0; c < CORES; c++)
      counted[c] = stores_accepted[c];
    wait_cycles(2000);
    to_cycle = cycle;
    rate = 0.0;
    for (int c = 0; c < CORES; c++)
      rate = rate + real'(stores_accepted[c] - counted[c]);
    rate = rate / (4.0 * real'(to_cycle - from_cycle));
    $display("FIGURE store_rate %0.4f", rate);
    for (int c = 0; c < CORES; c++) begin
      if (pc[c] >= program_end[c])
        fail($sformatf("core %0d finished its program inside the measurement window", c));
    end
    if (rate < 0.97)
      fail($sformatf("store rate %0.4f below 0.97", rate));
    if (latency_checked < 20)
      fail($sformatf("only %0d decisions had their latency checked", latency_checked));
    wait_idle(3000);
    finish_run();
  endtask

  task automatic run_forwarding();
    watchdog_cycles = 9000;
    set_pairing(pairing_word(1, 0, 1, 1, 2, 3));
    for (int c = 0; c < CORES; c++) begin
      profile(c, 450, 250, 50, 30, 40, 6, 1);
      probe_permille[c] = 200;
    end
    gap_permille[1] = 150;
    gap_permille[3] = 150;
    ready_mode[0] = 1;
    ready_permille[0] = 500;
    ready_mode[1] = 1;
    ready_permille[1] = 800;
    start_core(0, 32'h3333, 1100);
    start_core(2, 32'h4444, 1100);
    wait_cycles(5);
    start_core(1, 32'h3333, 1100);
    wait_cycles(35);
    start_core(3, 32'h4444, 1100);
    wait_idle(6000);
    if (count_multiples == 0 || count_opens == 0 || count_open_ends == 0 || count_waits == 0)
      fail($sformatf("forwarding cases not reached: multiple %0d, open %0d, window ends %0d, waits %0d",
                     count_multiples, count_opens, count_open_ends, count_waits));
    finish_run();
  endtask

  // the edge at which core c shows a rollback
  task automatic wait_rollback(input int c, output real at_ns);
    int started;
    started = cycle;
    while (!(decision_valid[c] === 1'b1 && decision_rollback[c] === 1'b1)) begin
      @(negedge clk);
      if (cycle - started > 1000)
        fail($sformatf("core %0d shows no rollback 1000 cycles after its differing window was started", c));
    end
    at_ns = $realtime - period_ns / 2.0;
  endtask

  // MISMATCH_A read until it shows count; after_ns and by_ns bound the time from from_ns at which it
  // changed, by the setup edges of the last read that missed it and the first that showed it
  task automatic wait_count_a(input logic [31:0] count, input real from_ns, output real after_ns, output real by_ns);
    logic [31:0] value;
    after_ns = 0.0;
    do begin
      apb_read(REG_MISMATCH_A, value);
      if (value !== count)
        after_ns = apb_sample_ns - from_ns;
      if ($realtime - from_ns > 5000.0)
        fail($sformatf("MISMATCH_A reads %0d 5 us after the rollback, expected %0d", value, count));
    end while (value !== count);
    by_ns = apb_sample_ns - from_ns;
    if (after_ns < 0.0)
      after_ns = 0.0;
  endtask

  // pair A of cores 1 and 2 rolls back one-store windows; the fifth comes as soon as the ports are
  // ready after a fabric reset, with the count before the reset far above the new count of 1
  task automatic check_count_after_reset();
    logic [31:0] counted;
    logic [31:0] status;
    real rollback_ns;
    real after_ns;
    real by_ns;
    watchdog_cycles = cycle + 20000;
    set_pairing(pairing_word(1, 1, 2, 0, 0, 0));
    apb_write(REG_IRQ_ENABLE, 32'h1, 1'b0);
    for (int c = 1; c < 3; c++) begin
      profile(c, 1000, 0, 0, 0, 1000, 0, 1);
      probe_permille[c] = 0;
      gap_permille[c] = 0;
    end

    for (int round = 0; round < 4; round++) begin
      apb_write(REG_IRQ_STATUS, 32'h1, 1'b0);
      apb_read(REG_MISMATCH_A, counted);
      irq_rise_ns = -1.0;
      add_injection(2, 0, 3 + 29 * round);
      start_core(1, 32'h7A00 + round, 1);
      start_core(2, 32'h7A00 + round, 1);
      wait_rollback(1, rollback_ns);
      wait_count_a(counted + 1, rollback_ns, after_ns, by_ns);
      $display("measured: mismatch count latency, core 1 rollback at the pins to irq_error %0.1f ns, to MISMATCH_A showing %0d after %0.1f and by %0.1f ns",
               irq_rise_ns - rollback_ns, counted + 1, after_ns, by_ns);
      wait_idle(2000);
    end

    apb_write(REG_IRQ_STATUS, 32'h1, 1'b0);
    apb_read(REG_MISMATCH_A, counted);
    repeat (2) @(posedge apb_clk);
    if (irq_error !== 1'b0)
      fail("irq_error high after IRQ_STATUS was cleared");
    for (int c = 0; c < CORES; c++) begin
      restart_after_reset[c] = c == 1 || c == 2;
      reset_seed[c] = 32'h7B00;
      reset_length[c] = 1;
    end
    add_injection(2, 0, 77);
    fabric_reset(40);
    wait_rollback(1, rollback_ns);
    wait_count_a(32'd1, rollback_ns, after_ns, by_ns);
    $display("measured: mismatch count latency after a fabric reset, core 1 rollback at the pins to MISMATCH_A showing 1 after %0.1f and by %0.1f ns",
             after_ns, by_ns);
    apb_read(REG_IRQ_STATUS, status);
    if (status[0] !== 1'b1 || irq_error !== 1'b1)
      fail($sformatf("IRQ_STATUS %h and irq_error %b after a mismatch counted since the clear, the first after a fabric reset (MISMATCH_A %0d before the reset, 1 after), expected bit 0 and irq_error set",
                     status, irq_error, counted));
    for (int c = 0; c < CORES; c++)
      restart_after_reset[c] = 0;
    wait_idle(2000);
  endtask

  task automatic run_mismatch();
    int bits_a [13];
    int bits_b [12];
    injection_t injection;
    int resolved;
    int waited;
    int rolled_before;
    int mixed_from;
    int index;
    watchdog_cycles = 9000;
    bits_a = '{101, 64, 0, 108, 100, 63, 104, 81, 31, 32, 69, 106, 47};
    bits_b = '{102, 103, 105, 107, 65, 76, 92, 99, 1, 8, 15, 62};
    foreach (bits_a[i]) begin
      injection.core = i % 2;
      injection.partner = -1;
      injection.pidx = 40 + 96 * i;
      injection.bitpos = bits_a[i];
      injection.state = INJECT_WAITING;
      injection.ordinal = -1;
      injection.seen = '0;
      injections.push_back(injection);
    end
    foreach (bits_b[i]) begin
      injection.core = 3 - i % 2;
      injection.partner = -1;
      injection.pidx = 60 + 96 * i;
      injection.bitpos = bits_b[i];
      injection.state = INJECT_WAITING;
      injection.ordinal = -1;
      injection.seen = '0;
      injections.push_back(injection);
    end

    set_pairing(pairing_word(1, 0, 1, 1, 2, 3));
    apb_write(REG_IRQ_ENABLE, 32'h1, 1'b0);
    apb_expect(REG_IRQ_STATUS, 32'h0, 32'h1);
    if (irq_error !== 1'b0)
      fail("irq_error before any mismatch");
    for (int c = 0; c < CORES; c++) begin
      profile(c, 1000, 0, 0, 0, 0, 0, 2);
      probe_permille[c] = 0;
    end
    gap_permille[1] = 30;
    gap_permille[3] = 30;
    start_core(0, 32'h5555, 1900);
    start_core(2, 32'h6666, 1900);
    wait_cycles(4);
    start_core(1, 32'h5555, 1900);
    start_core(3, 32'h6666, 1900);

    // the interrupt follows the first mismatch
    waited = 0;
    while (rollbacks[0] == 0 && rollbacks[2] == 0) begin
      wait_cycles(1);
      waited = waited + 1;
      if (waited > 2000)
        fail("no rollback after the first injected difference");
    end
    repeat (40) @(posedge apb_clk);
    if (irq_error !== 1'b1)
      fail("irq_error not asserted 400 ns after the first mismatch");

    // swap pair A after an odd number of rollbacks
    waited = 0;
    while (!(rollbacks[0] >= 7 && rollbacks[0] % 2 == 1)) begin
      wait_cycles(1);
      waited = waited + 1;
      if (waited > 4000)
        fail($sformatf("pair A reached only %0d rollbacks", rollbacks[0]));
    end
    if (epoch[0] != 1'b1 || epoch[1] != 1'b1)
      fail("pair A not in epoch 1 after an odd number of rollbacks");
    set_pairing(pairing_word(1, 1, 0, 1, 2, 3));
    wait_idle(4000);

    resolved = 0;
    foreach (injections[i]) begin
      if (injections[i].state == INJECT_ROLLED)
        resolved = resolved + 1;
      else if (injections[i].state != INJECT_DISCARDED)
        fail($sformatf("difference in bit %0d at core %0d program index %0d gave no rollback (state %0d)",
                       injections[i].bitpos, injections[i].core, injections[i].pidx, injections[i].state));
    end
    if (resolved < 20)
      fail($sformatf("only %0d of %0d differences were folded and rolled back", resolved, injections.size()));
    if (rollbacks[0] != rollbacks[1] || rollbacks[2] != rollbacks[3])
      fail("partners saw different numbers of rollbacks");
    apb_expect(REG_MISMATCH_A, rollbacks[0], 32'hFFFF_FFFF);
    apb_expect(REG_MISMATCH_B, rollbacks[2], 32'hFFFF_FFFF);

    // interrupt enable, status and clear
    apb_expect(REG_IRQ_STATUS, 32'h1, 32'h1);
    if (irq_error !== 1'b1) fail("irq_error low with status and enable set");
    apb_write(REG_IRQ_ENABLE, 32'h0, 1'b0);
    repeat (2) @(posedge apb_clk);
    if (irq_error !== 1'b0) fail("irq_error high with the enable cleared");
    apb_write(REG_IRQ_ENABLE, 32'h1, 1'b0);
    repeat (2) @(posedge apb_clk);
    if (irq_error !== 1'b1) fail("irq_error low after the enable was set again");
    apb_write(REG_IRQ_STATUS, 32'h1, 1'b0);
    repeat (2) @(posedge apb_clk);
    apb_expect(REG_IRQ_STATUS, 32'h0, 32'h1);
    if (irq_error !== 1'b0) fail("irq_error high after the status was cleared");
    $display("rolled back %0d of %0d injected differences", resolved, injections.size());

    // reads queued behind a rolled-back window of 8 stores
    // the reads fill all four slots of the read queue, and once the rollback drops the stores
    // they must reach L2 ahead of the replayed copies
    for (int round = 0; round < 4; round++) begin
      for (int c = 0; c < 2; c++) begin
        profile(c, 1000, 0, 0, 0, 0, 0, 1);
        window_ends[c] = '{7};
        read_points[c] = '{8};
        store_until[c] = 8;
        gap_permille[c] = 0;
      end
      add_injection(0, 3, 20 + 11 * round);
      rolled_before = rollbacks[1];
      start_core(0, 32'h8080 + round, 9);
      start_core(1, 32'h8080 + round, 9);
      extra_reads[0] = 5 + round;
      extra_reads[1] = 5 + round;
      wait_idle(2000);
      if (rollbacks[1] != rolled_before + 1)
        fail($sformatf("%0d rollbacks for the one difference of round %0d", rollbacks[1] - rolled_before, round));
    end

    // reads, differences and full L2 stalls together
    for (int c = 0; c < CORES; c++) begin
      profile(c, 800, 0, 120, 20, 30, 0, 1);
      gap_permille[c] = 0;
    end
    ready_mode[0] = 1;
    ready_permille[0] = 400;
    ready_mode[1] = 1;
    ready_permille[1] = 400;
    start_core(0, 32'h9191, 700);
    start_core(1, 32'h9191, 700);
    start_core(2, 32'h9292, 700);
    start_core(3, 32'h9292, 700);
    mixed_from = injections.size();
    for (int i = 0; i < 8; i++) begin
      index = 40 + 60 * i;
      while (program_kind(i % 4, index) != KIND_STORE)
        index = index + 1;
      add_injection(i % 4, index, 13 + 12 * i);
    end
    for (int stall = 0; stall < 4; stall++) begin
      wait_cycles(120);
      ready_mode[0] = 2;
      ready_mode[1] = 2;
      wait_cycles(150 + 40 * stall);
      ready_mode[0] = 1;
      ready_mode[1] = 1;
    end
    ready_mode[0] = 0;
    ready_mode[1] = 0;
    wait_idle(4000);
    for (int i = mixed_from; i < injections.size(); i++) begin
      if (injections[i].state != INJECT_ROLLED && injections[i].state != INJECT_DISCARDED)
        fail($sformatf("difference in bit %0d at core %0d program index %0d gave no rollback (state %0d)",
                       injections[i].bitpos, injections[i].core, injections[i].pidx, injections[i].state));
    end
    check_count_after_reset();
    finish_run();
  endtask

  task automatic run_short();
    watchdog_cycles = 9000;
    set_pairing(pairing_word(1, 0, 1, 0, 0, 0));
    for (int c = 0; c < CORES; c++) begin
      profile(c, 1000, 0, 0, 0, 0, 0, 1);
      probe_permille[c] = 100;
    end
    last_every[0] = 6;
    last_until[0] = 54;
    last_every[1] = 6;
    last_until[1] = 54;
    halt_pc[1] = 5;
    start_core(0, 32'h7777, 1800);
    start_core(1, 32'h7777, 1800);
    start_core(2, 32'h8888, 1500);
    start_core(3, 32'h9999, 1500);

    // the leader runs ahead of a partner held in window 0
    wait_cycles(400);
    if (pc[1] != 5 || ordinal[0] < 7)
      fail($sformatf("leader not far ahead: core 0 in window %0d, core 1 at program index %0d", ordinal[0], pc[1]));
    halt_pc[1] = -1;
    wait_cycles(300);

    // backpressure fills the buffers of the unpaired cores
    ready_mode[0] = 2;
    ready_mode[1] = 2;
    wait_cycles(400);
    ready_mode[0] = 0;
    ready_mode[1] = 0;
    for (int c = 0; c < CORES; c++)
      gap_permille[c] = 600;
    wait_idle(6000);
    for (int c = 0; c < CORES; c++) begin
      if (short_closes[c] == 0 || !short_cleared[c])
        fail($sformatf("core %0d: %0d windows ended at 8 stores, window_short cleared %0d", c, short_closes[c], short_cleared[c]));
    end

    // every core unpaired and alone, so that its release meets empty queues
    set_pairing(32'h0);
    for (int round = 0; round < 2; round++) begin
      for (int c = 0; c < CORES; c++) begin
        profile(c, 1000, 0, 0, 0, 0, 0, 1);
        last_every[c] = 4 + round;
        last_until[c] = 4 + round;
        probe_permille[c] = 0;
        gap_permille[c] = 0;
        start_core(c, 32'hA0A0 + 4 * round + c, 4 + round);
        wait_idle(1000);
        wait_cycles(40);
      end
    end
    finish_run();
  endtask

  // pair A (core 1 vocal, core 2 mute) dissolved while core 1 holds windows that core 2 has not sent yet,
  // with its buffer or read queue full. both must stop at stop_pc, so only core 2's stores from there on
  // reach L2
  task automatic dissolve_held_pair(input string held, input logic [31:0] program_seed, input int length,
                                    input int stop_pc, input int closed, input int open, input bit read_port);
    logic [31:0] status;
    int started;
    int taken;
    int arrived [CORES];
    int stores;
    int late_stores;
    set_pairing(pairing_word(1, 1, 2, 0, 0, 0));
    for (int c = 1; c < 3; c++) begin
      old_roles_until[c] = stop_pc;
      probe_permille[c] = 0;
      gap_permille[c] = 0;
      arrived[c] = stores_arrived[c];
    end
    start_core(1, program_seed, length);
    wait_cycles(300);
    if (closed_windows[1].size() != closed || open_count[1] != open || (read_port ? read_ready[1] : store_ready[1]) !== 1'b0)
      fail($sformatf("bench: core 1 holds %0d closed windows and %0d open stores, store_ready %0d read_ready %0d; %0s expected",
                     closed_windows[1].size(), open_count[1], store_ready[1], read_ready[1], held));

    begin_pairing(32'h0);
    started = cycle;
    wait_cycles(200);
    taken = stores_accepted[2];
    start_core(2, program_seed, length);
    do begin
      repeat (3) @(posedge apb_clk);
      apb_read(REG_STATUS, status);
      if (cycle - started > 6000)
        fail($sformatf("pairing change to 0 with core 1 holding %0s still pending %0d cycles after the write (STATUS %h): core 1 store_ready %0d read_ready %0d, core 2 took %0d stores",
                       held, cycle - started, status, store_ready[1], read_ready[1], stores_accepted[2] - taken));
    end while (status[0] !== 1'b0);
    $display("measured: pairing change against %0s applied %0d cycles after the write", held, cycle - started);
    finish_pairing(32'h0);
    wait_idle(4000);

    stores = 0;
    late_stores = 0;
    for (int i = 0; i < length; i++) begin
      if (program_kind(1, i) == KIND_STORE) begin
        stores = stores + 1;
        if (i >= stop_pc)
          late_stores = late_stores + 1;
      end
    end

    // core 2's stores taken before the roles were known are not waited for above
    started = cycle;
    while (stores_arrived[2] - arrived[2] < late_stores && cycle - started < 2000)
      wait_cycles(1);
    if (stores_arrived[1] - arrived[1] != stores || stores_arrived[2] - arrived[2] != late_stores)
      fail($sformatf("after the change against %0s, %0d stores of core 1 and %0d of core 2 reached L2, expected %0d and %0d",
                     held, stores_arrived[1] - arrived[1], stores_arrived[2] - arrived[2], stores, late_stores));
  endtask

  // pair A of cores 1 and 2 dissolved while every window of the pair mismatches. core 2 inverts data bit 5
  // of every store it shows, so the pair rolls back and replays each window until the change stops both.
  // the change must complete, and both cores must finish their programs unpaired after the restart
  task automatic dissolve_mismatching_pair(input int trial, input int gap, input int delay);
    logic [31:0] status;
    int started;
    int rolled;
    int released [CORES];
    set_pairing(pairing_word(1, 1, 2, 0, 0, 0));
    for (int c = 1; c < 3; c++) begin
      profile(c, 1000, 0, 0, 0, 0, 0, 1);
      last_every[c] = 8;
      last_until[c] = 48;
      probe_permille[c] = 0;
      released[c] = releases[c];
    end
    stuck_bit[2] = 5;
    gap_permille[1] = 0;
    gap_permille[2] = gap;
    start_core(1, 32'h5E00 + trial, 48);
    wait_cycles(trial % 3);
    start_core(2, 32'h5E00 + trial, 48);
    wait_cycles(delay);

    rolled = rollbacks[1];
    begin_pairing(32'h0);
    started = cycle;
    do begin
      repeat (3) @(posedge apb_clk);
      apb_read(REG_STATUS, status);
      if (cycle - started > CHANGE_BOUND)
        fail($sformatf("pairing change to 0 of a pair that mismatches every window (trial %0d, core 2 showing stores in %0d%% of cycles, write %0d cycles after the start) still pending %0d cycles after the write (STATUS %h), %0d rollbacks since the write; core 1 in window %0d with %0d stores, core 2 in window %0d with %0d stores",
                       trial, 100 - gap / 10, delay, cycle - started, status, rollbacks[1] - rolled,
                       ordinal[1], open_count[1], ordinal[2], open_count[2]));
    end while (status[0] !== 1'b0);
    $display("measured: trial %0d, pairing change applied %0d cycles after the write, %0d rollbacks meanwhile",
             trial, cycle - started, rollbacks[1] - rolled);
    finish_pairing(32'h0);
    wait_idle(4000);

    // no window of the pair can be released, so every release came after the restart
    for (int c = 1; c < 3; c++) begin
      if (releases[c] == released[c])
        fail($sformatf("core %0d released no window after the pairing change of trial %0d", c, trial));
    end
  endtask

  task automatic run_pairing();
    logic [31:0] status;
    logic [31:0] word;
    int rolled_before;
    int started;
    int arrived [2];
    int taken [2];
    int taken_cycle [2];
    int resumed_pc;
    watchdog_cycles = 12000;

    // refused and ignored writes
    apb_write(REG_PAIRING, pairing_word(1, 0, 0, 0, 0, 0), 1'b1);
    apb_expect(REG_PAIRING, 32'h0, 32'hFFFF_FFFF);
    apb_write(REG_PAIRING, pairing_word(1, 0, 1, 1, 1, 2), 1'b1);
    apb_expect(REG_PAIRING, 32'h0, 32'hFFFF_FFFF);
    apb_write(REG_PAIRING, pairing_word(1, 3, 1, 1, 2, 3), 1'b1);
    apb_expect(REG_PAIRING, 32'h0, 32'hFFFF_FFFF);
    apb_write(REG_PAIRING, pairing_word(0, 0, 0, 1, 3, 3), 1'b1);
    apb_expect(REG_PAIRING, 32'h0, 32'hFFFF_FFFF);
    apb_write(12'h018, 32'hFFFF_FFFF, 1'b0);
    apb_expect(12'h018, 32'h0, 32'hFFFF_FFFF);
    apb_expect(12'hFFC, 32'h0, 32'hFFFF_FFFF);
    apb_expect(REG_STATUS, 32'h0, 32'h1F);
    apb_write(REG_IRQ_ENABLE, 32'h1, 1'b0);
    apb_expect(REG_IRQ_ENABLE, 32'h1, 32'h1);
    apb_write(REG_IRQ_ENABLE, 32'h0, 1'b0);
    apb_expect(REG_IRQ_ENABLE, 32'h0, 32'h1);
    apb_expect(REG_MISMATCH_A, 32'h0, 32'hFFFF_FFFF);

    set_pairing(pairing_word(1, 0, 1, 1, 2, 3));
    for (int c = 0; c < CORES; c++) begin
      profile(c, 800, 0, 30, 0, 10, 0, 1);
      probe_permille[c] = 150;
    end
    gap_permille[3] = 100;
    ready_mode[0] = 1;
    ready_permille[0] = 400;
    ready_mode[1] = 1;
    ready_permille[1] = 700;
    for (int c = 0; c < 2; c++) begin
      last_every[c] = 4;
      last_until[c] = 600;
    end
    halt_pc[1] = 150;
    start_core(0, 32'hAAAA, 2400);
    start_core(2, 32'hBBBB, 2400);
    wait_cycles(20);
    start_core(3, 32'hBBBB, 2400);
    wait_cycles(25);
    start_core(1, 32'hAAAA, 2400);

    // swap roles of pair A and split pair B mid-traffic, and try a second
    // write while the change is pending; core 1 is held inside a window
    // several windows behind core 0, so partition 1 stops behind and needs a resume
    wait_cycles(450);
    if (ordinal[0] < ordinal[1] + 4)
      fail($sformatf("core 0 in window %0d is not ahead of core 1 in window %0d", ordinal[0], ordinal[1]));
    begin_pairing(pairing_word(1, 1, 0, 0, 0, 0));
    apb_read(REG_STATUS, status);
    if (status[0] !== 1'b1)
      fail("STATUS shows no change pending right after a pairing change against store traffic");
    apb_write(REG_PAIRING, pairing_word(1, 0, 1, 1, 2, 3), 1'b1);
    apb_expect(REG_PAIRING, pairing_word(1, 1, 0, 0, 0, 0), 32'hFFFF_FFFF);
    wait_cycles(60);
    halt_pc[1] = -1;
    finish_pairing(pairing_word(1, 1, 0, 0, 0, 0));
    wait_cycles(300);

    // pair cores 2 and 3 again on a common program
    @(negedge clk);
    program_end[2] = pc[2] + 1;
    program_end[3] = pc[3] + 1;
    while (!core_idle(2) || !core_idle(3) || waiting_requests(2) != 0 || waiting_requests(3) != 0)
      wait_cycles(1);
    set_pairing(pairing_word(1, 1, 0, 1, 3, 2));
    start_core(3, 32'hCCCC, 600);
    wait_cycles(15);
    start_core(2, 32'hCCCC, 600);
    wait_idle(6000);
    apb_expect(REG_STATUS, {27'h0, 4'b1111, 1'b0}, 32'h1F);

    // rollback while core 1 is resumed toward core 0's window
    // core 1 stops at window 5 behind core 0 at window 10 and is resumed toward it, and its window 5
    // mismatches. the rollback clears the target and moves both back to window 5, where both stop and the
    // change applies. core 0's stores up to program index 20 stay mute
    for (int c = 0; c < 2; c++) begin
      profile(c, 1000, 0, 0, 0, 0, 0, 1);
      last_every[c] = 4;
      last_until[c] = 200;
      probe_permille[c] = 0;
      gap_permille[c] = 0;
      old_roles_until[c] = 20;
    end
    halt_pc[0] = 40;
    halt_pc[1] = 18;
    add_injection(1, 21, 44);
    rolled_before = rollbacks[0];
    arrived[0] = stores_arrived[0];
    arrived[1] = stores_arrived[1];
    start_core(0, 32'hDEDE, 120);
    start_core(1, 32'hDEDE, 120);
    started = cycle;
    while (pc[0] != 40 || pc[1] != 18 || closed_windows[1].size() != 0) begin
      wait_cycles(1);
      if (cycle - started > 1000)
        fail("cores 0 and 1 did not reach their halt points");
    end
    wait_cycles(20);
    word = pairing_word(0, 0, 0, 1, 3, 2);
    begin_pairing(word);

    // core 1 runs on once its pause shows, so that it stops at the end of window 4
    started = cycle;
    while (store_ready[1] !== 1'b0) begin
      wait_cycles(1);
      if (cycle - started > 500)
        fail("core 1 store_ready still high 500 cycles after the pairing write");
    end
    wait_cycles(4);
    halt_pc[1] = -1;
    started = cycle;
    resumed_pc = pc[1];
    while (rollbacks[0] == rolled_before) begin
      if (rollbacks[1] == rolled_before)
        resumed_pc = pc[1];
      wait_cycles(1);
      if (cycle - started > 1000)
        fail("no rollback for the difference in core 1's window 5");
    end
    if (rollbacks[1] != rollbacks[0] || ordinal[0] != 5 || ordinal[1] != 5)
      fail($sformatf("the rollback left core 0 in window %0d and core 1 in window %0d (%0d and %0d rollbacks), expected both in window 5",
                     ordinal[0], ordinal[1], rollbacks[0] - rolled_before, rollbacks[1] - rolled_before));
    $display("measured: core 1 resumed toward window 10 had reached program index %0d when the rollback for window 5 came",
             resumed_pc);
    halt_pc[0] = -1;

    // the store ports take at most one transfer every other cycle while paused, so each core must
    // replay window 5 (program index 20 to 23) in four cycles in a row, once the change has applied
    for (int c = 0; c < 2; c++) begin
      taken[c] = stores_accepted[c];
      taken_cycle[c] = -1;
    end
    started = cycle;
    while (stores_accepted[0] - taken[0] < 4 || stores_accepted[1] - taken[1] < 4) begin
      wait_cycles(1);
      for (int c = 0; c < 2; c++) begin
        if (taken_cycle[c] < 0 && stores_accepted[c] != taken[c]) begin
          taken_cycle[c] = cycle;
          if (pc[c] != 21)
            fail($sformatf("core %0d took program index %0d first after the rollback, expected 20, the start of window 5",
                           c, pc[c] - 1));
        end
        if (taken_cycle[c] >= 0 && stores_accepted[c] - taken[c] < 4
            && stores_accepted[c] - taken[c] != cycle - taken_cycle[c] + 1)
          fail($sformatf("core %0d took no store in cycle %0d after program index %0d, so its port was still paused after the rollback, which must leave both cores stopped at window 5 until the change applies there",
                         c, cycle, pc[c] - 1));
      end
      if (cycle - started > 2000)
        fail($sformatf("cores 0 and 1 took %0d and %0d stores in the %0d cycles after the rollback (core 0 at program index %0d, core 1 at %0d)",
                       stores_accepted[0] - taken[0], stores_accepted[1] - taken[1], cycle - started, pc[0], pc[1]));
    end
    $display("measured: after the rollback core 0 replayed window 5 from %0d cycles and core 1 from %0d cycles on",
             taken_cycle[0] - started, taken_cycle[1] - started);
    finish_pairing(word);
    if (rollbacks[0] != rolled_before + 1 || rollbacks[1] != rollbacks[0])
      fail($sformatf("after the change core 0 has %0d rollbacks and core 1 %0d, expected one each",
                     rollbacks[0] - rolled_before, rollbacks[1] - rolled_before));
    wait_idle(3000);

    // core 0 was mute up to program index 20 and unpaired after it, core 1 vocal and then unpaired. the
    // wait above leaves out core 0's stores taken before the roles were known
    started = cycle;
    while (stores_arrived[0] - arrived[0] < 100 && cycle - started < 2000)
      wait_cycles(1);
    if (stores_arrived[0] - arrived[0] != 100 || stores_arrived[1] - arrived[1] != 120)
      fail($sformatf("%0d stores of core 0 and %0d of core 1 reached L2, expected 100 and 120",
                     stores_arrived[0] - arrived[0], stores_arrived[1] - arrived[1]));

    // pair A dissolved against held windows: a full buffer twice, then a full read queue
    watchdog_cycles = cycle + 30000;
    for (int c = 1; c < 3; c++) begin
      profile(c, 1000, 0, 0, 0, 0, 0, 1);
      window_ends[c] = '{19, 39, 59};
    end
    dissolve_held_pair("three closed windows of 20 stores and 4 open stores", 32'h3C3C, 160, 92, 3, 4, 0);
    for (int c = 1; c < 3; c++) begin
      profile(c, 1000, 0, 0, 0, 0, 0, 1);
      window_ends[c] = '{30, 61};
    end
    dissolve_held_pair("two closed windows of 31 stores and 2 open stores", 32'h3D3D, 160, 94, 2, 2, 0);
    for (int c = 1; c < 3; c++) begin
      profile(c, 1000, 0, 0, 0, 0, 0, 1);
      read_points[c] = '{1, 3, 5, 7, 9};
    end
    dissolve_held_pair("4 waiting reads and 1 open store", 32'h3E3E, 106, 10, 4, 1, 1);

    // pair A dissolved while it rolls back every window, core 2 showing stores in 60 to 100% of cycles and
    // the write 10 to 160 cycles after the start. three trials in four run core 2 at 60%, because the
    // change is at risk mostly when core 1 has passed a window end that core 2 has yet to reach
    watchdog_cycles = cycle + LIVELOCK_TRIALS * 1500 + CHANGE_BOUND;
    for (int trial = 0; trial < LIVELOCK_TRIALS; trial++)
      dissolve_mismatching_pair(trial, trial % 4 == 3 ? 100 * (trial / 4 % 4) : 400,
                                10 + 150 * trial / (LIVELOCK_TRIALS - 1));
    stuck_bit[2] = -1;
    gap_permille[2] = 0;
    finish_run();
  endtask

  // review of the pairing handshake, run by hand only. +trial=N starts at trial N and +trials=N runs N of them
  int first_trial;
  int trial_count;

  int store_rose [CORES];
  logic [CORES-1:0] store_ready_before;

  always @(posedge clk) begin
    for (int c = 0; c < CORES; c++)
      if (store_ready[c] === 1'b1 && store_ready_before[c] === 1'b0)
        store_rose[c] = cycle;
    store_ready_before = store_ready;
  end

  task automatic review_trials(input int total);
    if (!$value$plusargs("trial=%d", first_trial))
      first_trial = 0;
    if (!$value$plusargs("trials=%d", trial_count))
      trial_count = total - first_trial;
  endtask

  // a pair dissolved as its last window is released. every store of the one-window program is taken
  // before the write, so all of them belong to the paired period and none of core 2's may reach L2.
  // the first 72 trials run long windows at full rate, the others short windows from slow cores, whose
  // last store comes after the pause
  task automatic run_review_mute_after_dissolve();
    int length;
    int delay;
    int slow;
    int setting;
    int started;
    int decided;
    int closest;
    int trials;
    watchdog_cycles = 190000;
    closest = NEVER;
    trials = 0;
    review_trials(216);
    for (int trial = first_trial; trial < first_trial + trial_count; trial++) begin
      if (trial < 72) begin
        setting = trial / 18;
        delay = 2 * (trial % 18);
        length = 24 + 8 * (trial % 2);
        slow = 500;
      end else begin
        setting = (trial - 72) / 36;
        delay = (trial - 72) % 36;
        length = 2 + 2 * (trial % 4);
        slow = 900;
      end
      set_pairing(pairing_word(1, 1, 2, 0, 0, 0));
      for (int c = 1; c < 3; c++) begin
        profile(c, 1000, 0, 0, 0, 0, 0, 1);
        window_ends[c] = '{length - 1};
        old_roles_until[c] = length;
        probe_permille[c] = 0;
      end

      // both fast or both slow, one slower, and an L2 at half rate
      gap_permille[1] = setting == 1 ? slow : (trial < 72 ? 0 : slow - 100);
      gap_permille[2] = setting == 2 ? slow : (trial < 72 ? 0 : slow - 100);
      ready_mode[0] = setting == 3;
      ready_mode[1] = setting == 3;
      ready_permille[0] = 500;
      ready_permille[1] = 500;
      start_core(1, 32'h6D00 + trial, length);
      wait_cycles(delay % 4);
      start_core(2, 32'h6D00 + trial, length);
      started = cycle;
      while (pc[1] == 0 || pc[2] == 0 || cycle - started < delay)
        wait_cycles(1);
      begin_pairing(32'h0);
      finish_pairing(32'h0);

      // the release of the last window against the cycle in which core 2's store port opened again
      decided = decision_cycle_of[2][0];
      $display("trial %0d: window of %0d stores, setting %0d, write %0d cycles after the start, core 2's store port opened again %0d cycles after its release",
               trial, length, setting, delay, store_rose[2] - decided);
      if (decided >= 0 && store_rose[2] - decided < closest)
        closest = store_rose[2] - decided;
      trials = trials + 1;
      ready_mode[0] = 0;
      ready_mode[1] = 0;
      wait_idle(3000);
      wait_cycles(40);
    end
    $display("measured: %0d dissolves, core 2 store port open again %0d cycles after its last release at the closest", trials, closest);
    finish_run();
  endtask

  // a short fabric reset against the exchange in flight. pair A's count crossed as 1 before each reset, and
  // the first store after it mismatches, so the count that crosses next is 1 again. it must set IRQ_STATUS,
  // which fails if an acknowledge given before the reset has answered the first request after it
  task automatic run_review_reset_exchange();
    real lengths [3];
    logic [31:0] counted;
    logic [31:0] status;
    real rollback_ns;
    real after_ns;
    real by_ns;
    real phase_ns;
    int edges;
    watchdog_cycles = 190000;
    lengths = '{0.35, period_ns, 2.0 * period_ns};
    review_trials(198);
    set_pairing(pairing_word(1, 1, 2, 0, 0, 0));
    apb_write(REG_IRQ_ENABLE, 32'h1, 1'b0);
    for (int c = 1; c < 3; c++) begin
      profile(c, 1000, 0, 0, 0, 1000, 0, 1);
      probe_permille[c] = 0;
      gap_permille[c] = 0;
    end
    add_injection(2, 0, 3);
    start_core(1, 32'h7C00, 1);
    start_core(2, 32'h7C00, 1);
    wait_rollback(1, rollback_ns);
    wait_count_a(32'd1, rollback_ns, after_ns, by_ns);
    wait_idle(2000);

    for (int trial = first_trial; trial < first_trial + trial_count; trial++) begin
      apb_write(REG_IRQ_STATUS, 32'h1, 1'b0);
      apb_read(REG_MISMATCH_A, counted);
      if (counted !== 32'd1)
        fail($sformatf("trial %0d: MISMATCH_A reads %0d before the reset, expected 1", trial, counted));
      for (int c = 0; c < CORES; c++) begin
        restart_after_reset[c] = c == 1 || c == 2;
        reset_seed[c] = 32'h7C01 + trial;
        reset_length[c] = 1;
      end
      add_injection(2, 0, 5 + trial % 100);

      // the pulse starts on a clk edge. the exchange runs on apb_clk edges, so the wait moves the pulse across
      // both the apb_clk period and the steps of the exchange
      phase_ns = 0.45 * (trial % 22) + 0.13 * (trial % 5);
      repeat (1 + trial % 7) @(posedge apb_clk);
      #(phase_ns);
      pulse_fabric_reset(lengths[(trial / 22) % 3], 1'b0, edges);
      wait_rollback(1, rollback_ns);
      wait_count_a(32'd1, rollback_ns, after_ns, by_ns);
      apb_read(REG_IRQ_STATUS, status);
      $display("trial %0d: rst_n low %0.2f ns, %0.2f ns after an apb_clk edge, ports ready after clk edge %0d, IRQ_STATUS %0d",
               trial, lengths[(trial / 22) % 3], phase_ns, edges, status[0]);
      if (status[0] !== 1'b1 || irq_error !== 1'b1)
        fail($sformatf("trial %0d: IRQ_STATUS %h and irq_error %b after the first mismatch since a fabric reset of %0.2f ns, expected both set",
                       trial, status, irq_error, lengths[(trial / 22) % 3]));
      for (int c = 0; c < CORES; c++)
        restart_after_reset[c] = 0;
      wait_idle(2000);
    end
    finish_run();
  endtask

  task automatic run_held();
    injection_t injection;
    int low_tails;
    int bits [10];
    int fillers;
    int rolled_before;
    int started;
    watchdog_cycles = 16000;
    bits = '{3, 70, 104, 40, 99, 12, 66, 7, 101, 30};
    foreach (bits[i]) begin
      injection.core = i % 2 == 0 ? 1 : 2;
      injection.partner = -1;
      injection.pidx = 150 + 120 * i;
      injection.bitpos = bits[i];
      injection.state = INJECT_WAITING;
      injection.ordinal = -1;
      injection.seen = '0;
      injections.push_back(injection);
    end
    set_pairing(pairing_word(1, 1, 0, 1, 2, 3));
    for (int c = 0; c < CORES; c++) begin
      profile(c, 600, 300, 0, 0, 15, 40, 0);
      probe_permille[c] = 400;
    end

    // unique addresses and full windows on pair B give loads whose only held match is older than the tail
    for (int c = 2; c < CORES; c++) begin
      profile(c, 600, 300, 0, 0, 0, 0, 0);
      probe_permille[c] = 700;
    end
    ready_mode[0] = 1;
    ready_permille[0] = 150;
    ready_mode[1] = 1;
    ready_permille[1] = 150;
    start_core(1, 32'h5A5A, 1500);
    start_core(2, 32'hA5A5, 1500);
    wait_cycles(3);
    start_core(0, 32'h5A5A, 1500);
    start_core(3, 32'hA5A5, 1500);
    wait_cycles(1200);

    // full stalls freeze the buffers at different tail positions; a stall that fills
    // partition 2 with its tail near entry 0 is held longer, so that its loads meet
    // held stores on both sides of the wrap
    low_tails = 0;
    for (int stall = 0; stall < 12 && low_tails < 2; stall++) begin
      ready_mode[0] = 2;
      ready_mode[1] = 2;
      wait_cycles(300);
      if (allocated[2] % BUFFER_DEPTH <= 12) begin
        low_tails = low_tails + 1;
        wait_cycles(600);
      end
      ready_mode[0] = 1;
      ready_mode[1] = 1;
      wait_cycles(41 + 17 * stall);
    end
    ready_mode[0] = 0;
    ready_mode[1] = 0;
    wait_idle(8000);
    if (count_multiples < 100 || rollbacks[0] < 2 || rollbacks[2] < 2)
      fail($sformatf("full buffers not reached: %0d multiple hits, rollbacks %0d and %0d", count_multiples,
                     rollbacks[0], rollbacks[2]));

    // rollback between the match and the bank A read
    // entries 52 and 53 of partition 0 hold one address, 52 in a released window and 53 alone in
    // the next, which is rolled back while core 0 loads the address in every cycle
    fillers = (52 - allocated[0] % BUFFER_DEPTH + BUFFER_DEPTH) % BUFFER_DEPTH;
    if (fillers < 20)
      fillers = fillers + BUFFER_DEPTH;
    for (int c = 0; c < 2; c++) begin
      profile(c, 1000, 0, 0, 0, 0, 0, 0);
      window_ends[c] = '{fillers - 16, fillers, fillers + 1};
      shared_from[c] = fillers;
      shared_until[c] = fillers + 2;
      shared_address[c] = 37'h05_2A2A_5353;
      store_until[c] = fillers + 2;
      halt_pc[c] = fillers + 2;
      probe_permille[c] = 0;
    end
    probe_permille[0] = 1000;
    probe_pinned[0] = 1;
    pinned_address[0] = shared_address[0];
    add_injection(1, fillers + 1, 9);
    rolled_before = rollbacks[0];
    start_core(0, 32'h5252, fillers + 40);
    start_core(1, 32'h5252, fillers + 40);
    started = cycle;
    while (rollbacks[0] == rolled_before) begin
      wait_cycles(1);
      if (cycle - started > 1000)
        fail("no rollback for the difference at entry 53");
    end
    wait_cycles(60);
    halt_pc[0] = -1;
    halt_pc[1] = -1;
    wait_idle(3000);
    if (count_late_rollbacks == 0)
      fail("no load of core 0 was matched before the rollback and read bank A after it");
    $display("loads whose youngest hit was rolled back between the match and the bank A read: %0d", count_late_rollbacks);
    finish_run();
  endtask

  task automatic run_l2port();
    int counted [CORES];
    logic [31:0] word;
    logic [31:0] status;
    int started;
    watchdog_cycles = 12000;
    set_pairing(pairing_word(1, 0, 1, 1, 2, 3));
    for (int c = 0; c < CORES; c++) begin
      profile(c, 950, 0, 50, 0, 5, 0, 1);
      probe_permille[c] = 100;
    end

    // port 1 stalled: every core in order through port 0
    ready_mode[0] = 1;
    ready_permille[0] = 600;
    ready_mode[1] = 2;
    start_core(0, 32'hD0D0, 700);
    start_core(1, 32'hD0D0, 700);
    start_core(2, 32'hE0E0, 700);
    start_core(3, 32'hE0E0, 700);
    wait_cycles(900);
    ready_mode[1] = 0;
    ready_mode[0] = 0;
    wait_idle(4000);

    // port 1 holds mute reads while two vocal cores start on port 0
    ready_mode[0] = 2;
    ready_mode[1] = 2;
    @(negedge clk);
    extra_reads[1] = 6;
    wait_cycles(100);
    ready_mode[0] = 0;
    for (int c = 0; c < CORES; c++)
      profile(c, 1000, 0, 0, 0, 0, 0, 1);
    start_core(0, 32'hF0F0, 1500);
    start_core(1, 32'hF0F0, 1500);
    start_core(2, 32'hF1F1, 1500);
    start_core(3, 32'hF1F1, 1500);
    wait_cycles(300);
    ready_mode[1] = 0;
    wait_cycles(300);
    for (int c = 0; c < CORES; c++)
      counted[c] = stores_accepted[c];
    wait_cycles(600);
    $display("store rate after port 1 recovered: core 0 %0.3f, core 2 %0.3f",
             real'(stores_accepted[0] - counted[0]) / 600.0, real'(stores_accepted[2] - counted[2]) / 600.0);
    if (stores_accepted[0] - counted[0] < 540 || stores_accepted[2] - counted[2] < 540)
      fail($sformatf("cores 0 and 2 took %0d and %0d stores in 600 cycles after port 1 recovered (at least 540 each)",
                     stores_accepted[0] - counted[0], stores_accepted[2] - counted[2]));
    wait_idle(4000);

    // pair B splits while mute reads held on port 1 keep pair A's order count above 0
    ready_mode[0] = 2;
    ready_mode[1] = 2;
    @(negedge clk);
    extra_reads[1] = 6;
    wait_cycles(100);
    ready_mode[0] = 0;
    start_core(0, 32'hF2F2, 600);
    start_core(1, 32'hF2F2, 600);
    wait_cycles(200);
    word = pairing_word(1, 0, 1, 0, 0, 0);
    begin_pairing(word);
    started = cycle;
    do begin
      repeat (3) @(posedge apb_clk);
      apb_read(REG_STATUS, status);
      if (cycle - started > 1500)
        fail($sformatf("pair B change still pending %0d cycles after the write, while port 1 holds mute reads of pair A",
                       cycle - started));
    end while (status[0] !== 1'b0);
    $display("measured: pair B change applied %0d cycles after the write with pair A's mute reads held", cycle - started);
    finish_pairing(word);
    ready_mode[1] = 0;
    wait_idle(4000);
    finish_run();
  endtask

  task automatic run_table();
    int quiet;
    int outstanding;
    int low_bound;
    int high_bound;
    watchdog_cycles = 9000;
    set_pairing(pairing_word(1, 0, 1, 1, 2, 3));
    for (int c = 0; c < CORES; c++) begin
      profile(c, 1000, 0, 0, 0, 1000, 16, 1);
      probe_permille[c] = 300;
    end
    ready_mode[0] = 2;
    ready_mode[1] = 2;
    start_core(0, 32'h1212, 900);
    start_core(1, 32'h1212, 900);
    start_core(2, 32'h3434, 900);
    start_core(3, 32'h3434, 900);

    // wait until no core has taken a store for 200 cycles
    quiet = 0;
    while (quiet < 200) begin
      wait_cycles(1);
      quiet = quiet + 1;
      for (int c = 0; c < CORES; c++) begin
        if (last_store_cycle[c] >= cycle - 2)
          quiet = 0;
      end
      if (cycle > 3000)
        fail("stores still accepted 3000 cycles into a full L2 stall");
    end
    for (int c = 0; c < CORES; c++) begin
      outstanding = stores_accepted[c] - stores_arrived[c];
      low_bound = QUEUE_DEPTH + TABLE_SIZE;
      high_bound = role[c] == MUTE ? low_bound : low_bound + 3;
      $display("core %0d holds %0d stores with L2 stalled", c, outstanding);
      if (outstanding < low_bound || outstanding > high_bound)
        fail($sformatf("core %0d stopped with %0d stores accepted and not in L2 (expected %0d to %0d)",
                       c, outstanding, low_bound, high_bound));
    end
    ready_mode[0] = 0;
    ready_mode[1] = 0;
    wait_idle(5000);
    finish_run();
  endtask

  task automatic run_fabric_reset();
    int limit;
    watchdog_cycles = 9000;
    set_pairing(pairing_word(1, 0, 1, 0, 0, 0));
    for (int c = 0; c < CORES; c++) begin
      profile(c, 700, 100, 50, 0, 20, 8, 1);
      probe_permille[c] = 200;
    end
    ready_mode[0] = 1;
    ready_permille[0] = 700;
    ready_mode[1] = 1;
    ready_permille[1] = 700;
    start_core(0, 32'h5A5A, 3000);
    start_core(1, 32'h5A5A, 3000);
    start_core(2, 32'h6B6B, 3000);
    start_core(3, 32'h7C7C, 3000);
    wait_cycles(700);

    // every core restarts with the fabric
    for (int c = 0; c < CORES; c++) begin
      restart_after_reset[c] = 1;
      probe_at_start[c] = 1;
    end
    reset_seed[0] = 32'h5B5B;
    reset_seed[1] = 32'h5B5B;
    reset_seed[2] = 32'h6C6C;
    reset_seed[3] = 32'h7D7D;
    for (int c = 0; c < CORES; c++)
      reset_length[c] = 800;
    first_read[2] = 1;
    fabric_reset(40);

    // the first accesses after the reset
    while (store_ready[0] !== 1'b1) begin
      wait_cycles(1);
      if (cycle > reset_end_cycle + 200)
        fail("core 0 store_ready still low 200 cycles after the fabric reset ended");
    end
    $display("measured: rst_n release to the first cycle with core 0 store_ready %0d cycles", cycle - reset_end_cycle);

    // every core port is ready from clk edge 80 to 92 after the release, and the cores present their first
    // requests from the release on. the bound leaves 8 cycles past edge 92
    limit = reset_end_cycle + 100;
    while (cycle <= limit + 2)
      wait_cycles(1);
    for (int c = 0; c < CORES; c++) begin
      if (first_store_cycle[c] < 0 || first_store_cycle[c] > limit || first_load_cycle[c] < 0 || first_load_cycle[c] > limit)
        fail($sformatf("core %0d first store in cycle %0d, first load in cycle %0d after the reset ended in cycle %0d",
                       c, first_store_cycle[c], first_load_cycle[c], reset_end_cycle));
    end
    if (first_read_cycle[2] < 0 || first_read_cycle[2] > limit)
      fail($sformatf("core 2 first read in cycle %0d after the reset ended in cycle %0d", first_read_cycle[2], reset_end_cycle));
    apb_expect(REG_PAIRING, pairing_word(1, 0, 1, 0, 0, 0), 32'hFFFF_FFFF);
    apb_expect(REG_STATUS, {27'h0, 4'b0011, 1'b0}, 32'h1F);
    wait_idle(5000);
    finish_run();
  endtask

  task automatic run_apb_reset();
    logic [31:0] word;
    int waited;
    watchdog_cycles = 9000;
    word = pairing_word(1, 0, 1, 1, 2, 3);
    set_pairing(word);
    apb_write(REG_IRQ_ENABLE, 32'h1, 1'b0);
    for (int c = 0; c < CORES; c++) begin
      profile(c, 750, 50, 50, 0, 20, 8, 1);
      probe_permille[c] = 200;
    end
    ready_mode[0] = 1;
    ready_permille[0] = 800;
    start_core(0, 32'h2468, 1800);
    start_core(1, 32'h2468, 1800);
    start_core(2, 32'h1357, 1800);
    start_core(3, 32'h1357, 1800);
    wait_cycles(600);

    // apb reset alone, asserted between clock edges
    @(posedge apb_clk);
    #3.0;
    apb_rst_n = 1'b0;
    @(posedge apb_clk);
    repeat (5) begin
      @(posedge apb_clk);
      if (apb_pready !== 1'b0)
        fail("apb_pready high after the first apb_clk edge of the APB reset");
    end
    if (irq_error !== 1'b0)
      fail("irq_error high during the APB reset");

    // a read set up in the first cycle after the reset ends
    @(negedge apb_clk);
    apb_request_write = 0;
    apb_request_address = REG_PAIRING;
    apb_request_wdata = 32'h0;
    apb_done = 0;
    apb_request = 1;
    apb_release_request = 1;
    waited = 0;
    do begin
      @(posedge apb_clk);
      waited = waited + 1;
    end while (apb_pready !== 1'b1);
    $display("measured: apb_rst_n release to apb_pready %0d apb_clk cycles", waited - 1);
    do @(negedge apb_clk); while (!apb_done);
    apb_done = 0;
    if (apb_result_error !== 1'b0 || apb_result_rdata !== word)
      fail($sformatf("first APB read after the APB reset: pslverr %b PAIRING %h, expected %h",
                     apb_result_error, apb_result_rdata, word));
    apb_expect(REG_STATUS, {27'h0, 4'b1111, 1'b0}, 32'h1F);
    apb_expect(REG_IRQ_ENABLE, 32'h0, 32'h1);
    apb_expect(REG_PAIRING, word, 32'hFFFF_FFFF);
    wait_idle(5000);
    finish_run();
  endtask

  task automatic run_load_only();
    watchdog_cycles = 9000;
    set_pairing(pairing_word(1, 0, 1, 0, 0, 0));
    // 117 stores cannot fill whole windows of 8 and 32, so each core ends with an open window
    for (int c = 0; c < CORES; c++) begin
      profile(c, 1000, 0, 0, 0, 0, 8, 1);
      store_until[c] = 117;
      probe_permille[c] = 100;
    end
    start_core(0, 32'h1001, 420);
    start_core(1, 32'h1001, 420);
    start_core(2, 32'h2002, 420);
    start_core(3, 32'h3003, 420);
    wait_cycles(10);
    gap_permille[1] = 200;

    // the held stores reach L2 while the cores still only load
    while (pc[0] < 117 || pc[1] < 117 || pc[2] < 117 || pc[3] < 117)
      wait_cycles(1);
    while (!all_sent() || closed_windows[0].size() != 0 || open_count[0] != 0 || open_count[1] != 0
           || open_count[2] != 0 || open_count[3] != 0)
      wait_cycles(1);
    for (int c = 0; c < CORES; c++) begin
      if (pc[c] >= program_end[c])
        fail($sformatf("core %0d finished its loads before its stores reached L2", c));
      if (obligations[c] != 1)
        fail($sformatf("core %0d ended %0d windows after 64 instructions without a store", c, obligations[c]));
    end
    wait_idle(4000);
    finish_run();
  endtask

  // pair A of cores 1 and 2 rolls back one-store windows until MISMATCH_A reads 3, and the interrupt is
  // cleared. rst_n is then low for a pulse or 1 to 13 cycles at a random phase of apb_clk, against the
  // exchange of counts in flight, and both cores show a differing one-store window from the drop of their
  // ports on, so that it is taken at the first ready edge. that mismatch must read 1 in MISMATCH_A and set
  // IRQ_STATUS
  task automatic check_interrupt_after_resets(input int repeats);
    logic [31:0] counted;
    logic [31:0] status;
    real rollback_ns;
    real after_ns;
    real by_ns;
    real low_ns;
    int length;
    int edges;
    int windows;
    set_pairing(pairing_word(1, 1, 2, 0, 0, 0));
    apb_write(REG_IRQ_ENABLE, 32'h1, 1'b0);
    for (int c = 1; c < 3; c++) begin
      profile(c, 1000, 0, 0, 0, 1000, 0, 1);
      probe_permille[c] = 0;
      gap_permille[c] = 0;
      reset_length[c] = 1;
    end
    apb_read(REG_MISMATCH_A, counted);
    windows = 0;
    reset_state = 64'h1A7E_0000_0000_0000 ^ {32'h0, run_seed};
    for (int trial = 0; trial < repeats; trial++) begin
      watchdog_cycles = cycle + 4000;
      while (counted < 3) begin
        add_injection(2, 0, (5 + 7 * windows) % 64);
        start_core(1, 32'h7C00 + windows, 1);
        start_core(2, 32'h7C00 + windows, 1);
        wait_rollback(1, rollback_ns);
        wait_idle(2000);
        counted = counted + 1;
        windows = windows + 1;
      end
      wait_count_a(32'd3, $realtime, after_ns, by_ns);
      apb_write(REG_IRQ_STATUS, 32'h1, 1'b0);
      if (irq_error !== 1'b0)
        fail("irq_error high after IRQ_STATUS was cleared");

      length = reset_random() % 14;
      low_ns = reset_low_ns(length);
      for (int c = 1; c < 3; c++) begin
        restart_after_reset[c] = 1;
        reset_seed[c] = 32'h7D00 + trial;
      end
      add_injection(2, 0, (3 + 11 * trial) % 64);
      random_fabric_reset(low_ns, 1'b1, edges);
      note_ready(length, edges);
      for (int c = 1; c < 3; c++)
        restart_after_reset[c] = 0;
      wait_rollback(1, rollback_ns);
      wait_count_a(32'd1, rollback_ns, after_ns, by_ns);
      apb_read(REG_IRQ_STATUS, status);
      if (status[0] !== 1'b1 || irq_error !== 1'b1)
        fail($sformatf("IRQ_STATUS %h and irq_error %b after the first mismatch since rst_n was low for %0s (%0.2f ns, repeat %0d), with MISMATCH_A 3 before the reset and 1 after it; expected bit 0 and irq_error set",
                       status, irq_error, reset_name(length), low_ns, trial));
      counted = 1;
      wait_idle(2000);
    end
  endtask

  // rst_n from a pulse between two clk edges to 40 cycles at random phases of apb_clk: edges from the
  // release to ready with the cores idle, then traffic on both pairs cut by pulses of a few cycles and by
  // pulses shorter than a cycle
  task automatic check_reset_pulses();
    real cuts [6];
    int edges;
    watchdog_cycles = cycle + 70000;
    for (int length = 0; length <= RESET_LENGTHS; length++) begin
      for (int k = 0; k < 8; k++) begin
        random_fabric_reset(reset_low_ns(length), 1'b0, edges);
        note_ready(length, edges);
        wait_cycles(20);
      end
    end

    set_pairing(pairing_word(1, 0, 2, 1, 1, 3));
    for (int c = 0; c < CORES; c++) begin
      profile(c, 800, 50, 150, 0, 30, 0, 1);
      probe_permille[c] = 100;
      gap_permille[c] = 0;
      restart_after_reset[c] = 1;
      reset_length[c] = 600;
    end
    ready_mode[0] = 0;
    ready_mode[1] = 0;
    start_core(0, 32'hB0B0, 600);
    start_core(1, 32'hB1B1, 600);
    start_core(2, 32'hB0B0, 600);
    start_core(3, 32'hB1B1, 600);
    cuts = '{2.0 * period_ns, 3.0 * period_ns, 4.0 * period_ns, 0.35, 0.35, 0.35};
    for (int i = 0; i < 6; i++) begin
      wait_cycles(250);
      reset_seed[0] = 32'hB2B2 + 2 * i;
      reset_seed[2] = 32'hB2B2 + 2 * i;
      reset_seed[1] = 32'hB3B3 + 2 * i;
      reset_seed[3] = 32'hB3B3 + 2 * i;
      $display("%0d rst_n low for %0.2f ns against traffic on both pairs", cycle, cuts[i]);
      pulse_fabric_reset(cuts[i], 1'b0, edges);
    end
    wait_idle(4000);
    for (int c = 0; c < CORES; c++)
      restart_after_reset[c] = 0;
  endtask

  task automatic run_resets();
    int arrived_before [CORES];
    injection_t injection;
    logic [31:0] word;
    logic [31:0] status;
    watchdog_cycles = 9000;

    // three mismatches on pair A
    for (int i = 0; i < 3; i++) begin
      injection.core = i % 2;
      injection.partner = -1;
      injection.pidx = 40 + 96 * i;
      injection.bitpos = 5 + 40 * i;
      injection.state = INJECT_WAITING;
      injection.ordinal = -1;
      injection.seen = '0;
      injections.push_back(injection);
    end
    set_pairing(pairing_word(1, 0, 1, 0, 0, 0));
    for (int c = 0; c < CORES; c++)
      profile(c, 1000, 0, 0, 0, 0, 0, 2);
    start_core(0, 32'h4242, 320);
    start_core(1, 32'h4242, 320);
    wait_idle(3000);
    apb_expect(REG_MISMATCH_A, rollbacks[0], 32'hFFFF_FFFF);
    if (rollbacks[0] != 3)
      fail($sformatf("pair A rolled back %0d times for 3 differences", rollbacks[0]));

    // a pairing write while the fabric is in reset is applied by the reload
    word = pairing_word(1, 1, 0, 1, 2, 3);
    @(posedge clk);
    #(period_ns * 0.4);
    rst_n = 1'b0;
    repeat (4) @(posedge clk);
    apb_write(REG_PAIRING, word, 1'b0);
    apb_read(REG_STATUS, status);
    if (status[0] !== 1'b1)
      fail($sformatf("STATUS %h after a PAIRING write during the fabric reset, expected the change pending", status));
    @(negedge clk);
    release_pending = 1;
    while (release_pending)
      @(negedge clk);
    decode_roles(word);
    finish_pairing(word);
    apb_expect(REG_MISMATCH_A, 32'h0, 32'hFFFF_FFFF);
    for (int c = 0; c < CORES; c++)
      profile(c, 900, 50, 50, 0, 20, 8, 1);
    start_core(0, 32'h5353, 400);
    start_core(1, 32'h5353, 400);
    start_core(2, 32'h6464, 400);
    start_core(3, 32'h6464, 400);
    wait_idle(3000);

    // both domains in reset unpair every core, either release order
    for (int order = 0; order < 2; order++) begin
      @(posedge clk);
      #(period_ns * 0.4);
      rst_n = 1'b0;
      apb_rst_n = 1'b0;
      repeat (3) @(posedge apb_clk);
      if (order == 0) begin
        @(negedge apb_clk);
        apb_release_request = 1;
        repeat (4) @(posedge apb_clk);
      end
      @(negedge clk);
      release_pending = 1;
      while (release_pending)
        @(negedge clk);
      if (order == 1) begin
        repeat (4) @(posedge apb_clk);
        @(negedge apb_clk);
        apb_release_request = 1;
      end
      repeat (60) @(posedge apb_clk);
      apb_expect(REG_PAIRING, 32'h0, 32'hFFFF_FFFF);
      apb_expect(REG_STATUS, 32'h0, 32'h1F);
      @(negedge clk);
      for (int c = 0; c < CORES; c++) begin
        role[c] = UNPAIRED;
        partner[c] = -1;
      end
    end
    for (int c = 0; c < CORES; c++) begin
      arrived_before[c] = stores_arrived[c];
      start_core(c, 32'h7070 + c, 300);
    end
    wait_idle(3000);
    for (int c = 0; c < CORES; c++) begin
      if (stores_arrived[c] == arrived_before[c])
        fail($sformatf("core %0d stores did not reach L2 after both resets", c));
    end
    check_reset_pulses();
    check_interrupt_after_resets(64);
    show_ready(0, 0, reset_name(0));
    show_ready(1, 1, reset_name(1));
    show_ready(2, RESET_LENGTHS, $sformatf("2 to %0d clk cycles", RESET_LENGTHS));
    finish_run();
  endtask

  // test selection

  initial begin
    failed = 0;
    apb_request = 0;
    apb_done = 0;
    apb_release_request = 0;
    apb_state = 0;
    apb_waits = 0;
    checking = 0;
    outputs_known = 0;
    release_pending = 0;
    reset_hold = 0;
    reset_edges = 0;
    cycle = 0;
    watchdog_cycles = 20000;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", run_seed))
      run_seed = 1;
    if (!$value$plusargs("trace=%d", trace_cores))
      trace_cores = 0;
    ready_state = 64'h0123_4567_89AB_CDEF ^ {32'h0, run_seed};
    reset_state = 64'h7E57_0000_0000_0000 ^ {32'h0, run_seed};
    for (int length = 0; length <= RESET_LENGTHS; length++)
      ready_resets[length] = 0;
    for (int p = 0; p < 2; p++) begin
      ready_mode[p] = 0;
      ready_permille[p] = 1000;
      held_valid[p] = 0;
      port_count[p] = 0;
    end
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = 12'h0;
    apb_pwdata = 32'h0;
    l2_ready = 2'b11;
    l2_busy_cycle = 0;
    l2_stall_cycle = 0;
    count_hits = 0;
    count_multiples = 0;
    count_opens = 0;
    count_misses = 0;
    count_open_ends = 0;
    count_late_rollbacks = 0;
    count_waits = 0;
    count_checked = 0;
    latency_checked = 0;
    latency_worst = 0;
    pulse_min = NEVER;
    pulse_max = 0;
    pair_checks = 0;
    for (int c = 0; c < CORES; c++) begin
      timing_state[c] = mix64({run_seed, c});
      latency_min[c] = NEVER;
      latency_max[c] = 0;
      active[c] = 0;
      in_reset[c] = 0;
      start_request[c] = 0;
      restart_after_reset[c] = 0;
      probe_at_start[c] = 0;
      phase[c] = 0;
      epoch[c] = 0;
      next_seq[c] = 0;
      role[c] = UNPAIRED;
      partner[c] = -1;
      role_unsure[c] = 0;
      unsure_mute[c] = 0;
      vocal_last_key[c] = -1;
      last_arrived_seq[c] = -1;
      stores_accepted[c] = 0;
      allocated[c] = 0;
      stores_arrived[c] = 0;
      rollbacks[c] = 0;
      releases[c] = 0;
      obligations[c] = 0;
      short_closes[c] = 0;
      short_seen[c] = 0;
      short_cleared[c] = 0;
      first_store_cycle[c] = -1;
      first_load_cycle[c] = -1;
      first_read_cycle[c] = -1;
      last_store_cycle[c] = -1;
      gap_permille[c] = 0;
      probe_permille[c] = 0;
      extra_reads[c] = 0;
      drain_min[c] = NEVER;
      drain_max[c] = 0;
      drain_count[c] = 0;
      program_end[c] = 0;
      profile(c, 1000, 0, 0, 0, 0, 0, 0);
      clear_core(c);
      store_valid[c] = 1'b0;
      load_valid[c] = 1'b0;
      read_valid[c] = 1'b0;
      regwrite_valid[c] = 1'b0;
      store_address[c] = '0;
      store_data[c] = '0;
      store_mask[c] = '0;
      store_last[c] = 1'b0;
      store_epoch[c] = 1'b0;
      load_address[c] = '0;
      read_address[c] = '0;
      read_tag[c] = '0;
      regwrite_index[c] = '0;
      regwrite_data[c] = '0;
      regwrite_epoch[c] = 1'b0;
    end

    // the review runs end in finish_run or fail, which stop the simulation
    if (test_name == "review_mute_after_dissolve" || test_name == "review_reset_exchange") begin
      bench_reset();
      if (test_name == "review_reset_exchange")
        run_review_reset_exchange();
      else
        run_review_mute_after_dissolve();
      forever
        @(posedge clk);
    end

    bench_reset();
    case (test_name)
      "workload": run_workload();
      "forwarding": run_forwarding();
      "mismatch": run_mismatch();
      "short": run_short();
      "pairing": run_pairing();
      "l2port": run_l2port();
      "table": run_table();
      "fabric_reset": run_fabric_reset();
      "apb_reset": run_apb_reset();
      "load_only": run_load_only();
      "held": run_held();
      "resets": run_resets();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
  end

  // watchdog on simulated time, in case the clock itself stops
  initial begin
    #200000.0;
    fail("watchdog: 200 us of simulated time");
  end

endmodule
