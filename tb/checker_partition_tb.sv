module checker_partition_tb;

  localparam int DEPTH = 64;
  localparam int FULL_LIMIT = 32;
  localparam int SHORT_LIMIT = 8;
  localparam int TABLE_SIZE = 16;
  localparam int MAX_UNDECIDED = 8;
  localparam int CREDITS = 128;
  localparam int ITEMS = 16384;
  localparam int WINDOWS = 4096;
  localparam int VECTOR_WORDS = 4096;
  localparam int FINGERPRINT_LATENCY = 4;
  localparam int RESPONSE_LATENCY = 4;
  localparam int DECISION_TIMEOUT = 8;

  localparam int HELD = 0;
  localparam int RELEASED = 1;
  localparam int ROLLED = 2;
  localparam int SENT = 3;

  localparam int OPEN = 0;
  localparam int CLOSED = 1;

  // clock
  real period_ns;
  logic clk;
  logic rst_n;

  initial begin
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.937;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // partition pins
  logic         core_store_valid;
  logic         core_store_ready;
  logic [36:0]  core_store_address;
  logic [63:0]  core_store_data;
  logic [7:0]   core_store_mask;
  logic         core_store_last;
  logic         core_store_epoch;
  logic         core_load_valid;
  logic         core_load_ready;
  logic [36:0]  core_load_address;
  logic         core_forward_valid;
  logic         core_forward_hit;
  logic         core_forward_multiple;
  logic         core_forward_open;
  logic [63:0]  core_forward_data;
  logic [7:0]   core_forward_mask;
  logic         core_read_valid;
  logic         core_read_ready;
  logic [36:0]  core_read_address;
  logic [7:0]   core_read_tag;
  logic         core_window_closed;
  logic         core_window_short;
  logic         core_decision_valid;
  logic         core_decision_rollback;
  logic         core_epoch;
  logic         core_regwrite_valid;
  logic         core_regwrite_ready;
  logic [5:0]   core_regwrite_index;
  logic [63:0]  core_regwrite_data;
  logic         core_regwrite_epoch;
  logic         release_valid;
  logic [127:0] release_request;
  logic         release_credit;
  logic         fingerprint_valid;
  logic [31:0]  fingerprint_crc;
  logic [4:0]   fingerprint_window;
  logic         fingerprint_epoch;
  logic         decision_valid;
  logic         decision_rollback;
  logic [4:0]   status_window;
  logic         status_open_empty;
  logic         status_low;
  logic         status_stopped;
  logic         status_idle;
  logic         status_epoch;
  logic         pause;
  logic         resume_valid;
  logic [4:0]   resume_window;
  logic         restart;
  logic         short_valid;
  logic         short_enable;
  logic [4:0]   short_window;
  logic         scan_enable;
  logic         test_mode;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  checker_partition dut (.*);

  // run state
  string test_name;
  int    run_seed;
  int    cycle = 0;
  int    watchdog_cycles;
  bit    failed;
  logic [63:0] random_state;

  // items in acceptance order: stores and reads
  bit          item_read [ITEMS];
  logic [36:0] item_address [ITEMS];
  logic [63:0] item_data [ITEMS];
  logic [7:0]  item_mask [ITEMS];
  logic [7:0]  item_tag [ITEMS];
  int          item_window [ITEMS];
  int          item_state [ITEMS];
  int          item_count;
  int          item_head;

  // windows by ordinal
  int          window_seq [WINDOWS];
  bit          window_epoch [WINDOWS];
  logic [31:0] window_crc [WINDOWS];
  int          window_stores [WINDOWS];
  int          window_left [WINDOWS];
  int          window_state [WINDOWS];
  bit          window_dropped [WINDOWS];
  int          window_total;
  int          open_ordinal;
  int          undecided [$];

  // partition model
  int          model_seq;
  bit          model_epoch;
  int          held_stores;
  bit          model_low;
  bit          low_history_clean;
  bit          short_base;
  bit          switch_valid;
  int          switch_window;
  bit          switch_enable;
  bit          resume_active;
  int          resume_target;
  int          pause_cycle;
  int          resume_cycle;
  int          stop_strict_cycle;

  // expectations
  int          expect_fp_ordinal [$];
  int          expect_fp_cycle [$];
  int          closes_total;
  int          closed_pulses;
  int          fingerprints_seen;
  bit          sent_rollback [$];
  int          sent_cycle [$];
  int          rollbacks_in_flight;
  int          decisions_shown;
  bit          load_certain [$];
  int          load_due [$];
  bit          load_hit [$];
  bit          load_multiple [$];
  bit          load_open [$];
  logic [63:0] load_data [$];
  logic [7:0]  load_mask [$];
  int          loads_checked;
  int          loads_skipped;
  int          hits_checked;
  int          multiples_checked;
  int          opens_checked;
  bit          short_expected;
  int          short_changed_cycle;
  int          short_checked;
  logic        epoch_seen;
  int          releases_seen;
  int          credits_given;
  int          last_release_cycle;
  int          last_credit_cycle;
  int          last_decision_cycle;

  // drivers
  logic [36:0] store_queue_address [$];
  logic [63:0] store_queue_data [$];
  logic [7:0]  store_queue_mask [$];
  bit          store_queue_last [$];
  bit          store_queue_stale [$];
  bit          store_presented;
  bit          presented_stale;
  bit          stores_enabled;
  bit          stores_may_wait;
  int          rollback_wait;
  int          last_alloc_cycle;
  logic [36:0] read_queue_address [$];
  logic [7:0]  read_queue_tag [$];
  bit          read_presented;
  logic [36:0] load_queue_address [$];
  bit          decision_queue [$];
  bit          auto_decide;
  int          rollback_permille;
  bit          auto_credit;
  int          credit_delay;
  int          credit_due [$];
  int          credits_to_give;
  bit          resume_pulse;
  int          resume_pulse_window;
  bit          restart_pulse;
  bit          short_pulse;
  bit          short_pulse_enable;
  int          short_pulse_window;
  int          stores_accepted;
  int          stale_accepted;
  int          reads_accepted;

  // vectors from the reference model
  logic [127:0] vectors [VECTOR_WORDS];
  logic [31:0]  vector_crc [$];

  task automatic fail(input string message);
    if (!failed) begin
      failed = 1;
      $display("BENCH FAIL %s cycle %0d: %s", test_name, cycle, message);
      $finish;
    end
  endtask

  function automatic logic [63:0] next_random();
    logic [63:0] z;
    random_state = random_state + 64'h9E37_79B9_7F4A_7C15;
    z = random_state;
    z = (z ^ (z >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    z = (z ^ (z >> 27)) * 64'h94D0_49BB_1331_11EB;
    return z ^ (z >> 31);
  endfunction

  function automatic int pick(input int range);
    return int'(next_random() % 64'(range));
  endfunction

  // crc-32c, msb first, as the reference model
  function automatic logic [31:0] crc_fold(input logic [31:0] state, input logic [7:0] mask,
                                           input logic [36:0] address, input logic [63:0] data);
    logic [108:0] word;
    logic [31:0]  crc;
    logic         feedback;
    word = {mask, address, data};
    crc = state;
    for (int position = 108; position >= 0; position--) begin
      feedback = crc[31] ^ word[position];
      crc = {crc[30:0], 1'b0};
      if (feedback)
        crc = crc ^ 32'h1EDC6F41;
    end
    return crc;
  endfunction

  function automatic bit at_or_beyond(input int a, input int b);
    logic [4:0] difference;
    difference = 5'(a - b);
    return difference < 5'd16;
  endfunction

  function automatic bit window_is_short(input int seq);
    if (switch_valid && at_or_beyond(seq, switch_window))
      return switch_enable;
    return short_base;
  endfunction

  function automatic int open_count();
    return open_ordinal < 0 ? 0 : window_stores[open_ordinal];
  endfunction

  function automatic int windows_held();
    int count;
    count = 0;
    for (int w = 0; w < window_total; w++)
      if (window_state[w] != ROLLED && window_left[w] > 0)
        count++;
    return count;
  endfunction

  function automatic bit model_stopped();
    if (!pause || open_count() != 0)
      return 0;
    return !(resume_active && !at_or_beyond(model_seq, resume_target));
  endfunction

  function automatic bit model_idle();
    return model_stopped() && held_stores == 0 && undecided.size() == 0;
  endfunction

  function automatic int released_waiting();
    int count;
    count = 0;
    for (int k = item_head; k < item_count; k++)
      if (item_state[k] == RELEASED || (item_read[k] && item_state[k] == HELD))
        count++;
    return count;
  endfunction

  // short switch retires once no window before it can be reopened
  task automatic retire_switch();
    int oldest;
    oldest = undecided.size() != 0 ? window_seq[undecided[0]] : model_seq;
    if (switch_valid && at_or_beyond(oldest, switch_window)) begin
      short_base = switch_enable;
      switch_valid = 0;
    end
  endtask

  task automatic update_low();
    int free;
    free = DEPTH - held_stores;
    if (model_low)
      model_low = free < 48;
    else
      model_low = free < 32;
    if (free < 32 || free >= 48)
      low_history_clean = 1;
  endtask

  task automatic close_window();
    int w;
    w = open_ordinal;
    window_state[w] = CLOSED;
    undecided.push_back(w);
    expect_fp_ordinal.push_back(w);
    expect_fp_cycle.push_back(cycle + FINGERPRINT_LATENCY);
    closes_total++;
    open_ordinal = -1;
    model_seq = (model_seq + 1) % 32;
    if (undecided.size() > MAX_UNDECIDED)
      fail($sformatf("%0d windows closed and undecided", undecided.size()));
    if (pause && pause_cycle <= cycle - 3 && (!resume_active || resume_cycle <= cycle - 3))
      stop_strict_cycle = cycle;
  endtask

  task automatic accept_store(input logic [36:0] address, input logic [63:0] data, input logic [7:0] mask,
                              input bit last);
    int w;
    int n;
    if (mask == 8'h00) begin
      if (open_ordinal >= 0)
        close_window();
      return;
    end
    if (open_ordinal < 0) begin
      if (window_total >= WINDOWS)
        fail("bench window table overflow");
      w = window_total;
      window_total++;
      window_seq[w] = model_seq;
      window_epoch[w] = model_epoch;
      window_crc[w] = 32'hFFFF_FFFF;
      window_stores[w] = 0;
      window_left[w] = 0;
      window_state[w] = OPEN;
      window_dropped[w] = 0;
      open_ordinal = w;
    end
    w = open_ordinal;
    n = item_count;
    item_count++;
    item_read[n] = 0;
    item_address[n] = address;
    item_data[n] = data;
    item_mask[n] = mask;
    item_tag[n] = '0;
    item_window[n] = w;
    item_state[n] = HELD;
    window_crc[w] = crc_fold(window_crc[w], mask, address, data);
    window_stores[w]++;
    window_left[w]++;
    held_stores++;
    stores_accepted++;
    if (held_stores > DEPTH)
      fail("more stores accepted than the buffer holds");
    if (windows_held() > TABLE_SIZE)
      fail("more than 16 windows held");
    if (last || window_stores[w] >= (window_is_short(window_seq[w]) ? SHORT_LIMIT : FULL_LIMIT))
      close_window();
  endtask

  task automatic accept_read(input logic [36:0] address, input logic [7:0] tag);
    int n;
    if (open_ordinal >= 0)
      close_window();
    n = item_count;
    item_count++;
    item_read[n] = 1;
    item_address[n] = address;
    item_data[n] = '0;
    item_mask[n] = '0;
    item_tag[n] = tag;
    item_window[n] = -1;
    item_state[n] = HELD;
    reads_accepted++;
  endtask

  task automatic apply_release();
    int w;
    if (undecided.size() == 0)
      fail("release shown with no window undecided");
    w = undecided.pop_front();
    window_state[w] = RELEASED;
    for (int k = item_head; k < item_count; k++)
      if (!item_read[k] && item_window[k] == w && item_state[k] == HELD)
        item_state[k] = RELEASED;
    retire_switch();
  endtask

  task automatic apply_rollback();
    int w;
    if (undecided.size() == 0)
      fail("rollback shown with no window undecided");
    w = undecided[0];
    for (int v = w; v < window_total; v++)
      if (window_state[v] == OPEN || window_state[v] == CLOSED) begin
        window_state[v] = ROLLED;
        window_left[v] = 0;
      end
    for (int k = item_head; k < item_count; k++)
      if (!item_read[k] && item_window[k] >= w && item_state[k] == HELD) begin
        item_state[k] = ROLLED;
        held_stores--;
      end
    undecided.delete();
    open_ordinal = -1;
    model_seq = window_seq[w];
    model_epoch = !model_epoch;
    retire_switch();
    resume_active = 0;
  endtask

  // expected forward response from the stores accepted before this cycle
  task automatic expect_load(input logic [36:0] address);
    bit hit;
    bit multiple;
    bit open;
    bit certain;
    logic [63:0] data;
    logic [7:0] mask;
    hit = 0;
    multiple = 0;
    open = 0;
    data = '0;
    mask = '0;
    for (int k = item_count - 1; k >= item_head; k--) begin
      if (!item_read[k] && (item_state[k] == HELD || item_state[k] == RELEASED) && item_address[k] == address) begin
        if (hit)
          multiple = 1;
        else begin
          data = item_data[k];
          mask = item_mask[k];
        end
        hit = 1;
        if (item_window[k] == open_ordinal)
          open = 1;
      end
    end
    certain = sent_rollback.size() == 0 && last_decision_cycle < cycle - 2 && last_release_cycle < cycle - 3;
    if (released_waiting() != 0 && !(releases_seen - credits_given >= CREDITS && last_credit_cycle < cycle - 4))
      certain = 0;
    load_certain.push_back(certain);
    load_due.push_back(cycle + RESPONSE_LATENCY);
    load_hit.push_back(hit);
    load_multiple.push_back(multiple);
    load_open.push_back(open);
    load_data.push_back(data);
    load_mask.push_back(mask);
  endtask

  // outputs shown in this cycle
  task automatic check_outputs();
    logic [127:0] expected;
    int k;
    int w;
    bit rollback;

    if (fingerprint_valid === 1'b1) begin
      if (expect_fp_ordinal.size() == 0)
        fail("fingerprint with no window closed");
      w = expect_fp_ordinal.pop_front();
      if (expect_fp_cycle.pop_front() != cycle)
        fail($sformatf("fingerprint of window %0d not 4 cycles after its window-ending transfer", window_seq[w]));
      if (fingerprint_crc !== window_crc[w])
        fail($sformatf("window %0d: fingerprint_crc 0x%08h, reference 0x%08h", window_seq[w], fingerprint_crc, window_crc[w]));
      if (fingerprint_window !== 5'(window_seq[w]))
        fail($sformatf("fingerprint_window %0d, expected %0d", fingerprint_window, window_seq[w]));
      if (fingerprint_epoch !== window_epoch[w])
        fail($sformatf("fingerprint_epoch %0b, expected %0b", fingerprint_epoch, window_epoch[w]));
      fingerprints_seen++;
      if (closed_pulses < fingerprints_seen)
        fail("fingerprint ahead of its core_window_closed pulse");
      if (auto_decide && fingerprint_epoch === core_epoch && rollbacks_in_flight == 0) begin
        rollback = pick(1000) < rollback_permille;
        decision_queue.push_back(rollback);
      end
    end else if (fingerprint_valid !== 1'b0)
      fail("fingerprint_valid unknown");
    if (expect_fp_cycle.size() != 0 && expect_fp_cycle[0] < cycle)
      fail($sformatf("no fingerprint for window %0d", window_seq[expect_fp_ordinal[0]]));

    if (core_window_closed === 1'b1) begin
      closed_pulses++;
      if (closed_pulses > closes_total)
        fail("core_window_closed without a window end");
    end

    // decisions and epoch
    if (status_epoch !== core_epoch)
      fail("status_epoch differs from core_epoch");
    if (core_decision_valid === 1'b1) begin
      if (sent_rollback.size() == 0)
        fail("core_decision_valid with no decision sent");
      rollback = sent_rollback.pop_front();
      void'(sent_cycle.pop_front());
      if (core_decision_rollback !== rollback)
        fail($sformatf("core_decision_rollback %0b, decision sent %0b", core_decision_rollback, rollback));
      if (core_epoch !== (epoch_seen ^ rollback))
        fail("core_epoch does not flip exactly with the rollback decision");
      decisions_shown++;
      last_decision_cycle = cycle;
      if (rollback) begin
        rollbacks_in_flight--;
        apply_rollback();
        if (auto_decide)
          decision_queue.delete();
      end else
        apply_release();
    end else begin
      if (core_epoch !== epoch_seen)
        fail("core_epoch changed without a rollback decision");
      if (core_decision_rollback !== 1'b0)
        fail("core_decision_rollback without core_decision_valid");
    end
    epoch_seen = core_epoch;
    if (sent_cycle.size() != 0 && sent_cycle[0] < cycle - DECISION_TIMEOUT)
      fail("decision not shown to the core");

    // open window limit, compared where the model has been steady for 4 cycles
    if (window_is_short(model_seq) != short_expected) begin
      short_expected = window_is_short(model_seq);
      short_changed_cycle = cycle;
    end
    if (short_changed_cycle <= cycle - 4) begin
      short_checked++;
      if (core_window_short !== short_expected)
        fail($sformatf("core_window_short %b, window %0d limit is %0d", core_window_short, model_seq,
                       short_expected ? SHORT_LIMIT : FULL_LIMIT));
    end

    // release stream
    if (release_valid === 1'b1) begin
      releases_seen++;
      last_release_cycle = cycle;
      if (last_alloc_cycle >= cycle - 5)
        low_history_clean = 0;
      if (releases_seen > CREDITS + credits_given)
        fail("request sent without a credit");
      while (item_head < item_count && item_state[item_head] == ROLLED)
        item_head++;
      if (item_head >= item_count)
        fail("release request with nothing to send");
      k = item_head;
      if (item_read[k])
        expected = {8'h00, 2'b00, 1'b1, item_tag[k], 8'h00, item_address[k], 64'h0};
      else begin
        if (item_state[k] != RELEASED)
          fail($sformatf("store to 0x%0h sent before its window was released", item_address[k]));
        expected = {8'h00, 2'b00, 1'b0, 8'h00, item_mask[k], item_address[k], item_data[k]};
      end
      if (release_request !== expected)
        fail($sformatf("release_request %h, expected %h", release_request, expected));
      item_state[k] = SENT;
      item_head++;
      if (!item_read[k]) begin
        held_stores--;
        window_left[item_window[k]]--;
      end
      if (auto_credit)
        credit_due.push_back(cycle + credit_delay);
    end else if (release_valid !== 1'b0)
      fail("release_valid unknown");

    // forward responses
    if (core_forward_valid === 1'b1) begin
      if (load_due.size() == 0)
        fail("core_forward_valid with no load");
      if (load_due.pop_front() != cycle)
        fail("forward response not 4 cycles after its load");
      if (load_certain.pop_front()) begin
        loads_checked++;
        if (core_forward_hit !== load_hit[0] || core_forward_multiple !== load_multiple[0] || core_forward_open !== load_open[0])
          fail($sformatf("forward hit/multiple/open %b%b%b, expected %b%b%b", core_forward_hit, core_forward_multiple,
                         core_forward_open, load_hit[0], load_multiple[0], load_open[0]));
        if (load_hit[0]) begin
          hits_checked++;
          if (load_multiple[0])
            multiples_checked++;
          if (load_open[0])
            opens_checked++;
          if (core_forward_data !== load_data[0] || core_forward_mask !== load_mask[0])
            fail($sformatf("forward data %h mask %h, youngest hit holds %h mask %h", core_forward_data, core_forward_mask,
                           load_data[0], load_mask[0]));
        end
      end else
        loads_skipped++;
      void'(load_hit.pop_front());
      void'(load_multiple.pop_front());
      void'(load_open.pop_front());
      void'(load_data.pop_front());
      void'(load_mask.pop_front());
    end else if (core_forward_valid !== 1'b0)
      fail("core_forward_valid unknown");
    if (load_due.size() != 0 && load_due[0] < cycle)
      fail("load without a forward response");
  endtask

  // inputs for this cycle and the transfers they make
  task automatic drive_inputs();
    bit store_transfer;
    bit stale;

    decision_valid = 1'b0;
    decision_rollback = 1'b0;
    if (decision_queue.size() != 0 && decision_queue[0] && (store_presented || read_presented)) begin
      rollback_wait++;
      if (auto_decide && rollback_wait > 16)
        decision_queue[0] = 0;
    end else
      rollback_wait = 0;
    if (decision_queue.size() != 0 && undecided.size() > sent_rollback.size() && rollbacks_in_flight == 0) begin
      if (!decision_queue[0] || (!store_presented && !read_presented)) begin
        decision_valid = 1'b1;
        decision_rollback = decision_queue.pop_front();
        sent_rollback.push_back(decision_rollback);
        sent_cycle.push_back(cycle);
        last_decision_cycle = cycle;
        if (decision_rollback)
          rollbacks_in_flight++;
      end
    end

    release_credit = 1'b0;
    if (credit_due.size() != 0 && credit_due[0] <= cycle) begin
      void'(credit_due.pop_front());
      credits_to_give++;
    end
    if (credits_to_give > 0) begin
      release_credit = 1'b1;
      credits_to_give--;
      credits_given++;
      last_credit_cycle = cycle;
    end

    resume_valid = resume_pulse;
    resume_window = 5'(resume_pulse_window);
    if (resume_pulse) begin
      resume_active = 1;
      resume_target = resume_pulse_window;
      resume_cycle = cycle;
    end
    resume_pulse = 0;
    restart = restart_pulse;
    if (restart_pulse) begin
      model_seq = 0;
      short_base = 0;
      switch_valid = 0;
      resume_active = 0;
    end
    restart_pulse = 0;
    short_valid = short_pulse;
    short_enable = short_pulse_enable;
    short_window = 5'(short_pulse_window);
    if (short_pulse) begin
      switch_valid = 1;
      switch_window = short_pulse_window;
      switch_enable = short_pulse_enable;
      retire_switch();
    end
    short_pulse = 0;

    // load first: it sees only stores of earlier cycles
    core_load_valid = 1'b0;
    if (load_queue_address.size() != 0) begin
      core_load_valid = 1'b1;
      core_load_address = load_queue_address[0];
      if (core_load_ready === 1'b1) begin
        void'(load_queue_address.pop_front());
        expect_load(core_load_address);
      end
    end

    if (!store_presented && stores_enabled && rollbacks_in_flight == 0 && !rollback_next()
        && store_queue_address.size() != 0) begin
      store_presented = 1;
      core_store_address = store_queue_address.pop_front();
      core_store_data = store_queue_data.pop_front();
      core_store_mask = store_queue_mask.pop_front();
      core_store_last = store_queue_last.pop_front();
      presented_stale = store_queue_stale.pop_front();
      core_store_epoch = presented_stale ? !core_epoch : core_epoch;
    end
    core_store_valid = store_presented;
    store_transfer = store_presented && core_store_ready === 1'b1;
    if (store_transfer) begin
      stale = core_store_epoch !== core_epoch;
      if (stale != presented_stale)
        fail("bench: epoch changed under a presented store");
      if (pause && stop_strict_cycle >= 0)
        fail($sformatf("store accepted after the window end that met the pause (window %0d)", model_seq));
      if (model_stopped() && pause_cycle <= cycle - 3 && (!resume_active || resume_cycle <= cycle - 3))
        fail("store accepted while the partition must be stopped");
      if (stale)
        stale_accepted++;
      else begin
        accept_store(core_store_address, core_store_data, core_store_mask, core_store_last);
        if (core_store_mask != 8'h00)
          note_alloc();
      end
      store_presented = 0;
    end

    if (!read_presented && stores_enabled && rollbacks_in_flight == 0 && !rollback_next()
        && read_queue_address.size() != 0) begin
      read_presented = 1;
      core_read_address = read_queue_address.pop_front();
      core_read_tag = read_queue_tag.pop_front();
    end
    core_read_valid = read_presented;
    if (read_presented && core_read_ready === 1'b1) begin
      if (pause && stop_strict_cycle >= 0 && open_count() != 0)
        fail("read accepted into a window after the pause stop");
      accept_read(core_read_address, core_read_tag);
      read_presented = 0;
    end
    update_low();
  endtask

  // one bench cycle: outputs checked, then inputs driven, then the test sequence continues
  event cycle_done;

  always @(negedge clk) begin
    cycle++;
    if (cycle > watchdog_cycles)
      fail("watchdog");
    if (rst_n) begin
      check_outputs();
      if (!pause || resume_open())
        stop_strict_cycle = -1;
      drive_inputs();
    end
    -> cycle_done;
  end

  task automatic step();
    @(cycle_done);
  endtask

  // a resume reopens a stopped partition
  function automatic bit resume_open();
    return resume_active && !at_or_beyond(model_seq, resume_target);
  endfunction

  function automatic bit rollback_next();
    return decision_queue.size() != 0 && decision_queue[0];
  endfunction

  task automatic note_alloc();
    if (last_release_cycle >= cycle - 5)
      low_history_clean = 0;
    last_alloc_cycle = cycle;
  endtask

  task automatic wait_cycles(input int count);
    for (int i = 0; i < count; i++)
      step();
  endtask

  task automatic push_store(input logic [36:0] address, input logic [63:0] data, input logic [7:0] mask, input bit last);
    store_queue_address.push_back(address);
    store_queue_data.push_back(data);
    store_queue_mask.push_back(mask);
    store_queue_last.push_back(last);
    store_queue_stale.push_back(0);
  endtask

  task automatic push_stale(input logic [36:0] address, input logic [7:0] mask, input bit last);
    store_queue_address.push_back(address);
    store_queue_data.push_back(next_random());
    store_queue_mask.push_back(mask);
    store_queue_last.push_back(last);
    store_queue_stale.push_back(1);
  endtask

  task automatic push_random_stores(input int count, input int last_permille, input logic [36:0] base, input int spread);
    for (int i = 0; i < count; i++)
      push_store(base + 37'(pick(spread)), next_random(), 8'(pick(255) + 1), pick(1000) < last_permille);
  endtask

  task automatic wait_until_stores_taken(input int timeout);
    int start;
    start = cycle;
    while (!stores_may_wait && (store_queue_address.size() != 0 || store_presented || read_queue_address.size() != 0 || read_presented)) begin
      if (cycle - start > timeout)
        fail($sformatf("%0d stores and %0d reads not accepted in %0d cycles", store_queue_address.size() + int'(store_presented),
                       read_queue_address.size() + int'(read_presented), timeout));
      step();
    end
  endtask

  task automatic wait_quiet(input int timeout);
    wait_until_stores_taken(timeout);
    wait_settled(timeout);
  endtask

  task automatic wait_settled(input int timeout);
    int start;
    start = cycle;
    while (decision_queue.size() != 0 || sent_rollback.size() != 0 || expect_fp_ordinal.size() != 0
           || load_due.size() != 0 || load_queue_address.size() != 0 || credits_to_give != 0 || credit_due.size() != 0) begin
      if (cycle - start > timeout)
        fail("partition not quiet");
      step();
    end
    wait_cycles(8);
  endtask

  task automatic wait_drained(input int timeout);
    int start;
    start = cycle;
    wait_quiet(timeout);
    while (released_waiting() != 0) begin
      if (cycle - start > timeout)
        fail($sformatf("%0d released requests not sent", released_waiting()));
      step();
    end
    wait_quiet(timeout);
  endtask

  // every credit the bench still owes, never more than were used
  task automatic credits_back();
    credits_to_give = releases_seen - credits_given - credit_due.size();
  endtask

  task automatic decide(input bit rollback);
    decision_queue.push_back(rollback);
  endtask

  task automatic decide_all(input bit rollback);
    wait_until_stores_taken(4000);
    wait_cycles(6);
    for (int i = 0; i < undecided.size(); i++)
      decide(rollback);
    wait_quiet(2000);
  endtask

  task automatic load(input logic [36:0] address);
    load_queue_address.push_back(address);
  endtask

  task automatic check_status();
    int free;
    if (status_window !== 5'(model_seq))
      fail($sformatf("status_window %0d, expected %0d", status_window, model_seq));
    if (status_open_empty !== (open_count() == 0))
      fail($sformatf("status_open_empty %b with %0d stores open", status_open_empty, open_count()));
    if (status_epoch !== model_epoch || core_epoch !== model_epoch)
      fail("epoch differs from the decisions shown");
    if (status_stopped !== model_stopped())
      fail($sformatf("status_stopped %b, expected %b", status_stopped, model_stopped()));
    if (status_idle !== model_idle())
      fail($sformatf("status_idle %b, expected %b", status_idle, model_idle()));
    free = DEPTH - held_stores;
    if (free < 32 || free >= 48 || low_history_clean)
      if (status_low !== model_low)
        fail($sformatf("status_low %b with %0d free entries, expected %b", status_low, free, model_low));
    if (core_window_short !== window_is_short(model_seq))
      fail("core_window_short differs from the open window's limit");
    if (model_stopped() && core_store_ready !== 1'b0)
      fail("core_store_ready high while stopped");
  endtask

  // store port must stay closed while a store waits
  task automatic expect_blocked(input int cycles, input string reason);
    int count_before;
    count_before = stores_accepted + stale_accepted;
    wait_cycles(cycles);
    if (stores_accepted + stale_accepted != count_before)
      fail($sformatf("store accepted while %s", reason));
    if (!store_presented)
      fail("bench: no store presented while checking backpressure");
  endtask

  task automatic set_pause(input bit level);
    pause = level;
    if (level)
      pause_cycle = cycle + 1;
    else
      resume_active = 0;
  endtask

  task automatic send_resume(input int window);
    resume_pulse = 1;
    resume_pulse_window = window % 32;
    wait_cycles(1);
  endtask

  task automatic send_short(input bit enable, input int window);
    wait_until_stores_taken(4000);
    if (switch_valid)
      fail("bench: a second short switch before the first settled");
    stores_enabled = 0;
    wait_cycles(4);
    short_pulse = 1;
    short_pulse_enable = enable;
    short_pulse_window = window % 32;
    wait_cycles(6);
    stores_enabled = 1;
  endtask

  task automatic send_restart();
    restart_pulse = 1;
    wait_cycles(6);
  endtask

  task automatic finish_run();
    wait_drained(8000);
    if (closed_pulses != closes_total)
      fail($sformatf("%0d core_window_closed pulses for %0d window ends", closed_pulses, closes_total));
    if (fingerprints_seen != closes_total)
      fail("fingerprints missing");
    $display("checked: %0d stores, %0d stale, %0d reads, %0d windows, %0d decisions, %0d releases, %0d loads (%0d hits, %0d multiple, %0d open, %0d not checked), %0d window_short cycles",
             stores_accepted, stale_accepted, reads_accepted, closes_total, decisions_shown, releases_seen, loads_checked,
             hits_checked, multiples_checked, opens_checked, loads_skipped, short_checked);
    $display("BENCH PASS");
    $finish;
  endtask

  task automatic bench_reset();
    rst_n = 1'b0;
    for (int i = 0; i < 6; i++)
      step();
    rst_n = 1'b1;
    step();
    if (status_window !== 5'd0 || status_open_empty !== 1'b1 || status_low !== 1'b0 || status_stopped !== 1'b0
        || status_idle !== 1'b0 || status_epoch !== 1'b0 || release_valid !== 1'b0 || fingerprint_valid !== 1'b0
        || core_epoch !== 1'b0 || core_window_short !== 1'b0 || core_forward_valid !== 1'b0 || core_decision_valid !== 1'b0)
      fail("outputs after reset");
    if (core_regwrite_ready !== 1'b0 || scan_out !== 8'h00)
      fail("core_regwrite_ready and scan_out must be 0 in the base revision");
    epoch_seen = 1'b0;
    for (int i = 0; i < 8 && core_store_ready !== 1'b1; i++)
      step();
    if (core_store_ready !== 1'b1 || core_load_ready !== 1'b1 || core_read_ready !== 1'b1)
      fail("ports not ready after reset");
  endtask

  // tests

  task automatic run_crc();
    int index;
    int count;
    int windows;
    logic [127:0] word;
    $readmemh("tests/cases/partition_crc_vectors.hex", vectors);
    auto_decide = 1;
    auto_credit = 1;
    index = 0;
    windows = 0;
    while (vectors[index][127:120] == 8'hA5) begin
      count = int'(vectors[index][39:32]);
      vector_crc.push_back(vectors[index][31:0]);
      for (int i = 1; i <= count; i++) begin
        word = vectors[index + i];
        if (word[127:120] != 8'h5A)
          fail("vector file: store word expected");
        if (i == 2 && count > 3)
          push_stale(word[100:64] ^ 37'h1, 8'hFF, 1'b1);
        if (i == 3 && count > 4)
          push_stale(37'h5, 8'h00, 1'b0);
        push_store(word[100:64], word[63:0], word[108:101], word[109]);
      end
      index += count + 1;
      windows++;
      if (index >= VECTOR_WORDS - 40)
        fail("vector file: no end word");
    end
    if (vectors[index][127:120] != 8'hEE || windows < 100)
      fail($sformatf("vector file: %0d windows read, end word missing", windows));
    wait_until_stores_taken(20000);
    wait_drained(4000);
    if (closes_total != windows)
      fail($sformatf("%0d windows closed for %0d vector windows", closes_total, windows));
    for (int w = 0; w < windows; w++)
      if (window_crc[w] !== vector_crc[w])
        fail($sformatf("bench crc 0x%08h differs from the reference model's 0x%08h for vector window %0d",
                       window_crc[w], vector_crc[w], w));
    check_status();
    finish_run();
  endtask

  task automatic run_windows();
    watchdog_cycles = 30000;
    auto_decide = 1;
    auto_credit = 1;
    credit_delay = 2;
    rollback_permille = 120;
    for (int round = 0; round < 40; round++) begin
      for (int i = 0; i < 40; i++) begin
        case (pick(10))
          0: push_store(37'h100 + 37'(pick(24)), next_random(), 8'h00, 0);
          1: push_stale(37'h100 + 37'(pick(24)), 8'(pick(256)), pick(2));
          2, 3: begin
            read_queue_address.push_back(37'h4000 + 37'(pick(1000)));
            read_queue_tag.push_back(8'(pick(256)));
          end
          default: push_store(37'h100 + 37'(pick(24)), next_random(), 8'(pick(255) + 1), pick(1000) < 60);
        endcase
        if (pick(4) == 0)
          load(37'h100 + 37'(pick(24)));
      end
      credit_delay = 1 + pick(20);
      wait_until_stores_taken(3000);
      if (round % 10 == 9) begin
        wait_quiet(3000);
        check_status();
        for (int i = 0; i < 12; i++)
          load(37'h100 + 37'(pick(24)));
        wait_quiet(3000);
        if (!switch_valid)
          send_short(round % 20 == 9, model_seq + pick(4));
      end
    end
    wait_drained(6000);
    check_status();
    if (loads_checked < 40)
      fail($sformatf("too few loads checked: %0d checked, %0d not checked", loads_checked, loads_skipped));
    finish_run();
  endtask

  task automatic run_short();
    watchdog_cycles = 20000;
    auto_decide = 1;
    auto_credit = 1;
    credit_delay = 1;

    // full windows up to the switch, short from the exact window
    push_random_stores(5, 0, 37'h200, 64);
    push_store(37'h2FF, next_random(), 8'hFF, 1);
    wait_quiet(1000);
    send_short(1, model_seq + 2);
    push_random_stores(320, 0, 37'h200, 64);
    wait_quiet(4000);
    check_status();
    if (!short_base)
      fail("bench: short switch not retired");

    // back to full limit for the open window, then short for a window holding more than 8
    push_random_stores(5, 0, 37'h300, 16);
    wait_quiet(1000);
    send_short(0, model_seq);
    push_random_stores(40, 0, 37'h300, 16);
    wait_quiet(1000);
    push_random_stores(12, 0, 37'h300, 16);
    wait_quiet(1000);
    check_status();
    send_short(1, model_seq);
    push_random_stores(20, 0, 37'h300, 16);
    wait_quiet(1000);
    check_status();

    // switch ahead of undecided windows, then a rollback behind it
    send_short(0, model_seq + 1);
    auto_decide = 0;
    push_random_stores(8, 0, 37'h400, 16);
    push_random_stores(30, 0, 37'h400, 16);
    wait_until_stores_taken(2000);
    wait_cycles(8);
    check_status();
    decide(1);
    wait_quiet(1000);
    check_status();
    push_random_stores(40, 0, 37'h400, 16);
    wait_until_stores_taken(2000);
    wait_cycles(8);
    decide_all(0);
    check_status();

    // short across undecided windows with some rolled back
    auto_decide = 1;
    rollback_permille = 250;
    send_short(1, model_seq + 3);
    push_random_stores(200, 20, 37'h500, 40);
    wait_quiet(4000);
    rollback_permille = 0;
    push_random_stores(40, 0, 37'h500, 40);
    wait_drained(4000);
    check_status();

    // windows behind a switch keep their limit: three short windows behind each switch to full
    for (int round = 0; round < 13; round++) begin
      send_short(0, model_seq + 3);
      push_random_stores(3 * SHORT_LIMIT, 0, 37'h600, 40);
      wait_quiet(2000);
      send_short(1, model_seq + 2);
      push_random_stores(2 * FULL_LIMIT, 0, 37'h600, 40);
      wait_quiet(2000);
      check_status();
    end
    finish_run();
  endtask

  task automatic wait_presented_taken(input int timeout);
    int start;
    start = cycle;
    while (store_presented || read_presented) begin
      if (cycle - start > timeout)
        fail("presented store not accepted");
      step();
    end
  endtask

  task automatic clear_store_queue();
    store_queue_address.delete();
    store_queue_data.delete();
    store_queue_mask.delete();
    store_queue_last.delete();
    store_queue_stale.delete();
  endtask

  task automatic wait_stopped_at(input int window, input int timeout);
    int start;
    start = cycle;
    while (!(model_seq == window % 32 && open_count() == 0 && status_stopped === 1'b1)) begin
      if (cycle - start > timeout)
        fail($sformatf("resume to window %0d: window %0d with %0d stores open, status_stopped %b", window % 32,
                       model_seq, open_count(), status_stopped));
      step();
    end
  endtask

  task automatic run_pause();
    int target;
    int rolled_back;
    watchdog_cycles = 20000;
    auto_decide = 0;
    auto_credit = 1;
    credit_delay = 2;

    // pause mid-window: stop at the window end
    push_random_stores(6, 0, 37'h600, 32);
    push_store(37'h6FF, next_random(), 8'hFF, 1);
    push_random_stores(10, 0, 37'h600, 32);
    wait_until_stores_taken(500);
    set_pause(1);
    stores_may_wait = 1;
    push_random_stores(40, 0, 37'h600, 32);
    wait_cycles(80);
    if (open_count() != 0 || model_seq != 2)
      fail($sformatf("partition not stopped at the first window end after pause (window %0d, %0d open)", model_seq, open_count()));
    check_status();
    expect_blocked(20, "paused at a window end");
    if (status_idle !== 1'b0)
      fail("status_idle with windows undecided");
    decide(0);
    wait_cycles(20);
    check_status();
    decide(0);
    wait_drained(500);
    check_status();
    if (status_idle !== 1'b1)
      fail("status_idle not set once stopped, drained and decided");

    // resume to a later window across bit 3, through windows of 4 stores
    stores_may_wait = 1;
    clear_store_queue();
    target = model_seq + 7;
    for (int i = 0; i < 60; i++)
      push_store(37'h700 + 37'(i), next_random(), 8'hF0, i % 4 == 3);
    auto_decide = 1;
    send_resume(target);
    wait_stopped_at(target, 400);
    wait_quiet(1000);
    check_status();
    expect_blocked(20, "stopped at the resume window");

    // a rollback behind the resume target drops the target
    auto_decide = 0;
    for (int i = 0; i < 40; i++)
      push_store(37'h780 + 37'(i), next_random(), 8'h0F, i % 4 == 3);
    rolled_back = model_seq;
    target = model_seq + 4;
    send_resume(target);
    while (undecided.size() < 2)
      step();
    stores_enabled = 0;
    wait_presented_taken(200);
    wait_cycles(6);
    decide(1);
    wait_quiet(500);
    if (status_stopped !== 1'b1 || status_window !== 5'(rolled_back))
      fail($sformatf("after the rollback to window %0d: status_stopped %b at window %0d, expected stopped there",
                     rolled_back, status_stopped, status_window));
    check_status();
    stores_enabled = 1;
    expect_blocked(20, "stopped at the rolled-back window");
    check_status();

    // a new resume from the rolled-back window
    auto_decide = 1;
    send_resume(target);
    wait_stopped_at(target, 400);
    wait_quiet(1000);
    check_status();

    // resume across the wrap of the sequence number
    while (model_seq != 29) begin
      target = (model_seq + 3 > 29) ? 29 : model_seq + 3;
      for (int i = 0; i < 16; i++)
        push_store(37'h800 + 37'(i), next_random(), 8'h0F, i % 4 == 3);
      send_resume(target);
      wait_stopped_at(target, 400);
      wait_quiet(1000);
      check_status();
    end
    for (int i = 0; i < 30; i++)
      push_store(37'h900 + 37'(i), next_random(), 8'h3C, i % 4 == 3);
    send_resume(2);
    wait_stopped_at(2, 400);
    wait_drained(1000);
    check_status();
    if (status_idle !== 1'b1)
      fail("status_idle not set after the resume");

    // restart with short windows active: back to window 0 and full windows
    clear_store_queue();
    stores_may_wait = 0;
    set_pause(0);
    wait_cycles(4);
    wait_presented_taken(100);
    push_store(37'hA00, next_random(), 8'hFF, 1);
    wait_quiet(1000);
    send_short(1, model_seq);
    push_random_stores(20, 0, 37'hA00, 16);
    push_store(37'hA80, next_random(), 8'hFF, 1);
    wait_quiet(1000);
    check_status();
    set_pause(1);
    wait_drained(2000);
    check_status();
    send_restart();
    set_pause(0);
    wait_cycles(6);
    check_status();
    push_random_stores(40, 0, 37'hA00, 16);
    push_store(37'hAFF, next_random(), 8'hFF, 1);
    wait_drained(2000);
    check_status();

    // pause on an empty open window stops at once; restart with full windows kept
    set_pause(1);
    wait_cycles(10);
    check_status();
    push_random_stores(3, 0, 37'hB00, 16);
    stores_may_wait = 1;
    expect_blocked(20, "paused with the open window empty");
    wait_drained(500);
    check_status();
    if (status_idle !== 1'b1)
      fail("status_idle not set while paused on an empty window");
    send_restart();
    check_status();
    set_pause(0);
    stores_may_wait = 0;
    wait_cycles(6);
    check_status();
    push_random_stores(33, 0, 37'hB00, 16);
    wait_drained(2000);
    check_status();
    finish_run();
  endtask

  // matches for one address spread over the buffer, younger and older than the tail
  task automatic forward_round(input int offset, input int windows);
    logic [36:0] hot [3];
    int kind;
    auto_decide = 0;
    for (int i = 0; i < 3; i++)
      hot[i] = 37'h1_0000_0000 + 37'(offset * 16 + i);
    for (int i = 0; i < offset; i++)
      push_store(37'hC00 + 37'(i), next_random(), 8'hFF, i == offset - 1);
    wait_until_stores_taken(500);
    decide_all(0);
    wait_drained(1000);
    for (int i = 0; i < 60; i++) begin
      kind = pick(8);
      push_store(kind < 3 ? hot[kind] : 37'hD000 + 37'(i), next_random(), 8'(pick(255) + 1), i % windows == windows - 1);
    end
    wait_until_stores_taken(1000);
    wait_cycles(6);
    for (int i = 0; i < 3; i++)
      load(hot[i]);
    load(37'hD000 + 37'(pick(60)));
    load(37'hE000);
    wait_cycles(12);
    push_store(37'hE001, 64'h0, 8'h00, 0);
    decide_all(0);
    wait_drained(1000);
  endtask

  // released stores survive a rollback of younger windows, rolled-back stores stop matching
  task automatic rollback_round(input int tag);
    logic [36:0] base_released;
    logic [36:0] base_rolled;
    base_released = 37'h2_0000_0000 + 37'(tag * 256);
    base_rolled = 37'h3_0000_0000 + 37'(tag * 256);
    auto_decide = 0;
    auto_credit = 0;
    for (int i = 0; i < 32; i++)
      push_store(base_released + 37'(i), next_random(), 8'(pick(255) + 1), i % 8 == 7);
    wait_until_stores_taken(500);
    decide_all(0);
    for (int i = 0; i < 31; i++)
      push_store(base_rolled + 37'(i), next_random(), 8'(pick(255) + 1), i % 8 == 7);
    wait_until_stores_taken(500);
    wait_cycles(6);
    for (int i = 0; i < 8; i++) begin
      load(base_released + 37'(pick(32)));
      load(base_rolled + 37'(pick(31)));
    end
    wait_quiet(500);
    decide(1);
    wait_quiet(500);
    check_status();
    for (int i = 0; i < 32; i++)
      load(base_released + 37'(i));
    for (int i = 0; i < 31; i++)
      load(base_rolled + 37'(i));
    wait_quiet(500);
    credits_to_give = 32;
    wait_drained(1000);
  endtask

  // the ports give no way to corrupt a stored word, so the secded path is only seen passing clean data
  task automatic run_forward();
    watchdog_cycles = 30000;
    auto_credit = 1;
    credit_delay = 1;
    for (int round = 0; round < 12; round++)
      forward_round(1 + round * 5, 8 + round % 5);

    // use up every credit, then hold released stores in the buffer
    auto_decide = 1;
    auto_credit = 0;
    wait_drained(2000);
    for (int i = 0; i < CREDITS - (releases_seen - credits_given); i++)
      push_store(37'hF000 + 37'(i), next_random(), 8'hFF, i % 32 == 31);
    wait_drained(2000);
    if (releases_seen - credits_given != CREDITS)
      fail("bench: credits not used up");
    for (int round = 0; round < 4; round++)
      rollback_round(round);
    if (multiples_checked < 10 || opens_checked < 5)
      fail("too few multiple or open hits checked");
    auto_credit = 1;
    finish_run();
  endtask

  task automatic run_drain();
    int count_before;
    watchdog_cycles = 30000;
    auto_decide = 1;
    auto_credit = 0;

    // exactly the credits, then one per returned credit
    for (int i = 0; i < CREDITS + 20; i++)
      push_store(37'h1000 + 37'(i), next_random(), 8'(pick(255) + 1), i % 32 == 31);
    push_store(37'h2000, next_random(), 8'hFF, 1);
    wait_quiet(2000);
    wait_cycles(30);
    if (releases_seen != CREDITS)
      fail($sformatf("%0d requests sent with %0d credits", releases_seen, CREDITS));
    credits_to_give = 1;
    wait_cycles(20);
    if (releases_seen != CREDITS + 1)
      fail("one returned credit must let exactly one request out");
    credits_to_give = 3;
    wait_cycles(20);
    if (releases_seen != CREDITS + 4)
      fail("three returned credits must let exactly three requests out");

    // low-free hysteresis while the buffer drains one credit at a time
    auto_decide = 0;
    for (int i = 0; i < 40; i++)
      push_store(37'h2100 + 37'(i), next_random(), 8'hFF, i % 8 == 7);
    wait_until_stores_taken(1000);
    wait_cycles(6);
    decide_all(0);
    for (int i = 0; i < 60 && held_stores > 0; i++) begin
      credits_to_give = 1;
      wait_cycles(8);
      check_status();
    end

    // reads queued behind undecided stores, several at once
    auto_credit = 1;
    credit_delay = 3;
    credits_back();
    wait_drained(2000);
    for (int i = 0; i < 12; i++)
      push_store(37'h3000 + 37'(i), next_random(), 8'hFF, 0);
    wait_until_stores_taken(500);
    for (int i = 0; i < 8; i++) begin
      read_queue_address.push_back(37'h3000 + 37'(i));
      read_queue_tag.push_back(8'(i + 1));
    end
    wait_cycles(40);
    if (read_queue_address.size() == 0)
      fail("more reads taken than the partition can hold while they wait");
    count_before = releases_seen;
    check_status();
    if (releases_seen != count_before)
      fail("request sent ahead of an undecided store");
    decide(0);
    wait_drained(1000);

    // reads between stores, then a rollback under queued reads
    for (int i = 0; i < 2; i++) begin
      push_store(37'h3100 + 37'(i), next_random(), 8'hFF, 0);
      wait_until_stores_taken(100);
      read_queue_address.push_back(37'h3100 + 37'(i));
      read_queue_tag.push_back(8'(16 + i));
      wait_until_stores_taken(100);
    end
    wait_cycles(8);
    decide(0);
    wait_cycles(10);
    push_store(37'h3200, next_random(), 8'hFF, 0);
    push_store(37'h3201, next_random(), 8'hFF, 0);
    wait_until_stores_taken(100);
    read_queue_address.push_back(37'h3200);
    read_queue_tag.push_back(8'h40);
    wait_until_stores_taken(100);
    push_store(37'h3202, next_random(), 8'hFF, 0);
    wait_until_stores_taken(100);
    read_queue_address.push_back(37'h3202);
    read_queue_tag.push_back(8'h41);
    wait_until_stores_taken(500);
    wait_cycles(8);
    decide(1);
    wait_quiet(500);
    check_status();
    credits_back();
    wait_drained(2000);
    auto_credit = 1;
    credit_delay = 1;
    for (int i = 0; i < 30; i++) begin
      push_store(37'h3300 + 37'(pick(4)), next_random(), 8'hFF, 0);
      if (pick(2) == 0) begin
        read_queue_address.push_back(37'h3300 + 37'(pick(4)));
        read_queue_tag.push_back(8'(pick(256)));
      end
    end
    auto_decide = 1;
    rollback_permille = 300;
    wait_quiet(3000);
    rollback_permille = 0;
    wait_drained(3000);
    check_status();
    finish_run();
  endtask

  task automatic run_limits();
    watchdog_cycles = 20000;
    auto_decide = 0;
    auto_credit = 0;

    // use up the credits
    auto_decide = 1;
    for (int i = 0; i < CREDITS; i++)
      push_store(37'h4000 + 37'(i), next_random(), 8'hFF, 0);
    wait_drained(2000);
    auto_decide = 0;

    // eight closed undecided windows stop the store port
    for (int i = 0; i < 8; i++)
      push_store(37'h4100 + 37'(i), next_random(), 8'hFF, 1);
    push_store(37'h4200, next_random(), 8'hFF, 1);
    wait_cycles(40);
    expect_blocked(20, "8 windows are closed and undecided");
    check_status();

    // sixteen windows held: nine released and undrained, six undecided, one open
    decide(0);
    wait_until_stores_taken(100);
    for (int i = 0; i < 7; i++)
      decide(0);
    for (int i = 0; i < 6; i++)
      push_store(37'h4300 + 37'(i), next_random(), 8'hFF, 1);
    push_store(37'h4400, next_random(), 8'hFF, 0);
    push_store(37'h4401, next_random(), 8'hFF, 0);
    wait_cycles(60);
    if (windows_held() != TABLE_SIZE || undecided.size() >= MAX_UNDECIDED)
      fail($sformatf("bench: %0d windows held, %0d undecided", windows_held(), undecided.size()));
    expect_blocked(20, "16 windows are held");
    check_status();
    credits_to_give = 1;
    wait_cycles(30);
    if (store_presented)
      fail("store port not reopened after a window drained");
    push_store(37'h4402, next_random(), 8'hFF, 1);
    wait_until_stores_taken(100);
    decide_all(0);
    credits_to_give = released_waiting();
    wait_drained(2000);

    // a full buffer of released stores
    auto_decide = 1;
    for (int i = 0; i < DEPTH; i++)
      push_store(37'h4500 + 37'(i), next_random(), 8'hFF, 0);
    push_store(37'h4600, next_random(), 8'hFF, 1);
    wait_cycles(160);
    if (held_stores != DEPTH)
      fail($sformatf("bench: %0d stores held", held_stores));
    expect_blocked(20, "the buffer is full");
    check_status();
    credits_to_give = 100;
    wait_drained(2000);
    check_status();
    finish_run();
  endtask

  initial begin
    failed = 0;
    watchdog_cycles = 20000;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "crc";
    if (!$value$plusargs("seed=%d", run_seed))
      run_seed = 1;
    random_state = 64'h5EED_0000_0000_0000 ^ 64'(run_seed);
    item_count = 0;
    item_head = 0;
    window_total = 0;
    open_ordinal = -1;
    model_seq = 0;
    model_epoch = 0;
    held_stores = 0;
    model_low = 0;
    low_history_clean = 1;
    last_alloc_cycle = -100;
    rollback_wait = 0;
    presented_stale = 0;
    short_base = 0;
    switch_valid = 0;
    resume_active = 0;
    pause_cycle = 0;
    resume_cycle = 0;
    stop_strict_cycle = -1;
    closes_total = 0;
    closed_pulses = 0;
    fingerprints_seen = 0;
    rollbacks_in_flight = 0;
    decisions_shown = 0;
    loads_checked = 0;
    loads_skipped = 0;
    hits_checked = 0;
    multiples_checked = 0;
    opens_checked = 0;
    short_expected = 0;
    short_changed_cycle = 0;
    short_checked = 0;
    releases_seen = 0;
    credits_given = 0;
    last_release_cycle = -100;
    last_credit_cycle = -100;
    last_decision_cycle = -100;
    store_presented = 0;
    stores_enabled = 1;
    stores_may_wait = 0;
    read_presented = 0;
    auto_decide = 0;
    rollback_permille = 0;
    auto_credit = 1;
    credit_delay = 2;
    credits_to_give = 0;
    resume_pulse = 0;
    resume_pulse_window = 0;
    restart_pulse = 0;
    short_pulse = 0;
    short_pulse_enable = 0;
    short_pulse_window = 0;
    stores_accepted = 0;
    stale_accepted = 0;
    reads_accepted = 0;

    core_store_valid = 1'b0;
    core_store_address = '0;
    core_store_data = '0;
    core_store_mask = '0;
    core_store_last = 1'b0;
    core_store_epoch = 1'b0;
    core_load_valid = 1'b0;
    core_load_address = '0;
    core_read_valid = 1'b0;
    core_read_address = '0;
    core_read_tag = '0;
    core_regwrite_valid = 1'b0;
    core_regwrite_index = '0;
    core_regwrite_data = '0;
    core_regwrite_epoch = 1'b0;
    release_credit = 1'b0;
    decision_valid = 1'b0;
    decision_rollback = 1'b0;
    pause = 1'b0;
    resume_valid = 1'b0;
    resume_window = '0;
    restart = 1'b0;
    short_valid = 1'b0;
    short_enable = 1'b0;
    short_window = '0;
    scan_enable = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;

    bench_reset();
    case (test_name)
      "crc": run_crc();
      "windows": run_windows();
      "short": run_short();
      "pause": run_pause();
      "forward": run_forward();
      "drain": run_drain();
      "limits": run_limits();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
  end

  // watchdog on simulated time, in case the clock itself stops
  initial begin
    #100000.0;
    fail("watchdog: 100 us of simulated time");
  end

endmodule
