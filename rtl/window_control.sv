module window_control
  import checker_pkg::*;
#(
  parameter int DEPTH = BUFFER_DEPTH
)
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         port_rst_n,

  // store stream in its first cycle
  input  logic                         store_transfer,
  input  logic                         store_valid,
  input  logic                         store_empty,
  input  logic                         store_last,
  output logic                         discard,
  output logic [ENTRY_BITS-1:0]        tail,
  output logic                         fold_first,
  output logic                         window_close,
  output logic                         open_nonempty,
  output logic [SEQUENCE_BITS-1:0]     open_window,
  output logic                         epoch,

  // decisions applied to the address array
  output logic                         release_mark,
  output logic [SLOT_BITS-1:0]         release_slot,
  output logic                         rollback,

  // drain
  output logic [ENTRY_BITS-1:0]        issue_entry,
  output logic [DEPTH-1:0]             issue_select,
  output logic [COUNT_BITS-1:0]        released_pending,
  output logic [COUNT_BITS-1:0]        unissued,
  input  logic                         issue_store,

  // core reads end a non-empty open window
  input  logic                         read_transfer,
  input  logic                         core_read_ready,
  output logic                         read_allowed,

  // top ports
  input  logic                         decision_valid,
  input  logic                         decision_rollback,
  input  logic                         pause,
  input  logic                         resume_valid,
  input  logic [SEQUENCE_BITS-1:0]     resume_window,
  input  logic                         restart,
  input  logic                         short_valid,
  input  logic                         short_enable,
  input  logic [SEQUENCE_BITS-1:0]     short_window,
  output logic [SEQUENCE_BITS-1:0]     status_window,
  output logic                         status_open_empty,
  output logic                         status_low,
  output logic                         status_stopped,
  output logic                         status_idle,
  output logic                         status_epoch,

  // core ports
  output logic                         core_store_ready,
  output logic                         core_window_closed,
  output logic                         core_window_short,
  output logic                         core_decision_valid,
  output logic                         core_decision_rollback,
  output logic                         core_epoch
);

  localparam int SEQ = SEQUENCE_BITS;
  localparam int WCB = WINDOW_COUNT_BITS;

  // a at or beyond b in 5-bit sequence order
  function automatic logic reached(logic [SEQ-1:0] a, logic [SEQ-1:0] b);
    logic [SEQ-1:0] difference;
    difference = a - b;
    return difference < SEQ'(2 ** (SEQ - 1));
  endfunction

  function automatic logic [ENTRY_BITS-1:0] entry_add(logic [ENTRY_BITS-1:0] base, logic [COUNT_BITS-1:0] offset);
    logic [COUNT_BITS:0] sum;
    sum = (COUNT_BITS + 1)'(base) + (COUNT_BITS + 1)'(offset);
    if (sum >= (COUNT_BITS + 1)'(DEPTH)) begin
      sum = sum - (COUNT_BITS + 1)'(DEPTH);
    end
    return ENTRY_BITS'(sum);
  endfunction

  // top input registers
  logic                    decision_valid_q;
  logic                    decision_rollback_q;
  logic                    pause_q;
  logic                    resume_valid_q;
  logic [SEQ-1:0]          resume_window_q;
  logic                    restart_q;
  logic                    short_valid_q;
  logic                    short_enable_q;
  logic [SEQ-1:0]          short_window_q;

  // window state
  logic [ENTRY_BITS-1:0]   tail_next;
  logic [ENTRY_BITS-1:0]   issue_next;
  logic [ENTRY_BITS-1:0]   release_end;
  logic [ENTRY_BITS-1:0]   release_end_next;
  logic [COUNT_BITS-1:0]   used;
  logic [COUNT_BITS-1:0]   used_next;
  logic [COUNT_BITS-1:0]   unissued_next;
  logic [COUNT_BITS-1:0]   released_next;
  logic [WCB-1:0]          open_count;
  logic [WCB-1:0]          open_count_next;
  logic [SEQ-1:0]          open_next;
  logic [SEQ-1:0]          head_window;
  logic [SEQ-1:0]          head_next;
  logic [SEQ-1:0]          decide_window;
  logic [SEQ-1:0]          decide_next;
  logic [SEQ-1:0]          issue_window;
  logic [SEQ-1:0]          issue_window_next;
  logic [WCB-1:0]          issue_offset;
  logic [WCB-1:0]          issue_offset_next;
  logic [WCB-1:0]          window_count [WINDOW_TABLE_SIZE];
  logic                    epoch_next;
  logic                    rollback_q;
  logic                    free_store;
  logic                    free_last;
  logic                    issue_last;
  logic                    decision_take;
  logic                    store_alloc;
  logic                    limit_reached;
  logic                    store_close;
  logic                    read_close;
  logic [WCB-1:0]          window_limit;

  // short windows
  logic [2**SEQ-1:0]       short_flags;
  logic [2**SEQ-1:0]       short_flags_next;
  logic [2**SEQ-1:0]       short_flags_command;
  logic                    short_mode;
  logic                    short_mode_next;
  logic [SEQ-1:0]          command_rank;
  logic [2**SEQ-1:0]       command_mask;
  logic [2**SEQ-1:0]       command_mask_next;
  logic                    command_valid;
  logic                    command_enable;

  // pause and resume
  logic                    resume_active;
  logic                    resume_active_next;
  logic [SEQ-1:0]          resume_target;
  logic [SEQ-1:0]          resume_target_next;
  logic                    stop_point;
  logic                    resume_reached;
  logic                    stopped_next;
  logic                    idle_next;
  logic                    low_next;
  logic                    ready_next;
  logic                    ready_space;
  logic                    ready_table;
  logic                    ready_undecided;
  logic                    pause_gap;
  logic [COUNT_BITS+1:0]   space_demand;
  logic [SEQ-1:0]          closed_held;
  logic [SEQ:0]            held;
  logic [SEQ:0]            table_demand;
  logic [SEQ-1:0]          undecided;
  logic [SEQ-1:0]          undecided_next;
  logic                    undecided_any;
  logic [SEQ:0]            undecided_demand;
  logic [COUNT_BITS-1:0]   free_entries;

  // top input registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decision_valid_q <= 1'b0;
      decision_rollback_q <= 1'b0;
      pause_q <= 1'b0;
      resume_valid_q <= 1'b0;
      resume_window_q <= '0;
      restart_q <= 1'b0;
      short_valid_q <= 1'b0;
      short_enable_q <= 1'b0;
      short_window_q <= '0;
    end else begin
      decision_valid_q <= decision_valid;
      decision_rollback_q <= decision_rollback;
      pause_q <= pause;
      resume_valid_q <= resume_valid;
      resume_window_q <= resume_window;
      restart_q <= restart;
      short_valid_q <= short_valid;
      short_enable_q <= short_enable;
      short_window_q <= short_window;
    end
  end

  // decisions for the oldest closed undecided window
  assign decision_take = decision_valid_q & undecided_any;
  assign release_mark = decision_take & ~decision_rollback_q;
  assign rollback = decision_take & decision_rollback_q;
  assign release_slot = decide_window[SLOT_BITS-1:0];

  // stores accepted before the rollback shows at the pins belong to the discarded windows
  assign discard = rollback | rollback_q;

  // window end
  assign window_limit = short_mode ? WCB'(SHORT_WINDOW_LIMIT) : WCB'(WINDOW_LIMIT);
  assign limit_reached = open_count + 1'b1 >= window_limit;
  assign store_alloc = store_valid & ~store_empty;
  assign store_close = store_valid & (store_empty ? open_count != '0 : store_last | limit_reached);

  // a read ends the window after a store taken in the same cycle, unless that store ended it
  assign read_close = read_transfer & ~discard & ~store_close & (open_count != '0 | store_alloc);
  assign window_close = store_close | read_close;
  assign fold_first = open_count == '0;
  assign open_nonempty = open_count != '0;

  // drain bookkeeping
  assign issue_last = issue_offset + 1'b1 == window_count[issue_window[SLOT_BITS-1:0]];

  always_comb begin
    issue_window_next = issue_window;
    issue_offset_next = issue_offset;
    if (issue_store) begin
      if (issue_last) begin
        issue_window_next = issue_window + 1'b1;
        issue_offset_next = '0;
      end else begin
        issue_offset_next = issue_offset + 1'b1;
      end
    end
    if (restart_q) begin
      issue_window_next = '0;
    end
  end

  // pointers and counts
  always_comb begin
    released_next = released_pending - COUNT_BITS'(issue_store);
    release_end_next = release_end;
    if (release_mark) begin
      released_next = released_next + COUNT_BITS'(window_count[release_slot]);
      release_end_next = entry_add(release_end, COUNT_BITS'(window_count[release_slot]));
    end

    issue_next = entry_add(issue_entry, COUNT_BITS'(issue_store));

    if (rollback) begin
      tail_next = release_end;
      unissued_next = released_next;
      used_next = released_next + COUNT_BITS'(issue_store);
    end else begin
      tail_next = entry_add(tail, COUNT_BITS'(store_alloc));
      unissued_next = unissued + COUNT_BITS'(store_alloc) - COUNT_BITS'(issue_store);
      used_next = used + COUNT_BITS'(store_alloc) - COUNT_BITS'(free_store);
    end
  end

  // window sequence numbers
  always_comb begin
    open_next = open_window;
    open_count_next = open_count;
    decide_next = decide_window + SEQ'(release_mark);
    undecided_next = undecided + SEQ'(window_close) - SEQ'(release_mark);
    head_next = head_window + SEQ'(free_last);
    epoch_next = epoch ^ rollback;
    if (store_alloc) begin
      open_count_next = open_count + 1'b1;
    end
    if (window_close) begin
      open_next = open_window + 1'b1;
      open_count_next = '0;
    end
    if (rollback) begin
      open_next = decide_window;
      open_count_next = '0;
      undecided_next = '0;
    end
    if (restart_q) begin
      undecided_next = '0;
      open_next = '0;
      decide_next = '0;
      head_next = '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail <= '0;
      issue_entry <= '0;
      issue_select <= DEPTH'(1);
      release_end <= '0;
      used <= '0;
      unissued <= '0;
      released_pending <= '0;
      open_window <= '0;
      open_count <= '0;
      head_window <= '0;
      decide_window <= '0;
      undecided <= '0;
      undecided_any <= 1'b0;
      issue_window <= '0;
      issue_offset <= '0;
      epoch <= 1'b0;
      rollback_q <= 1'b0;
      free_store <= 1'b0;
      free_last <= 1'b0;
    end else begin
      tail <= tail_next;
      issue_entry <= issue_next;
      if (issue_store) begin
        issue_select <= {issue_select[DEPTH-2:0], issue_select[DEPTH-1]};
      end
      release_end <= release_end_next;
      used <= used_next;
      unissued <= unissued_next;
      released_pending <= released_next;
      open_window <= open_next;
      open_count <= open_count_next;
      head_window <= head_next;
      decide_window <= decide_next;
      undecided <= undecided_next;
      undecided_any <= undecided_next != '0;
      issue_window <= issue_window_next;
      issue_offset <= issue_offset_next;
      epoch <= epoch_next;
      rollback_q <= rollback;
      free_store <= issue_store;
      free_last <= issue_store & issue_last;
    end
  end

  // store count of each held window
  always_ff @(posedge clk) begin
    if (store_alloc) begin
      window_count[open_window[SLOT_BITS-1:0]] <= open_count + 1'b1;
    end
  end

  // short windows: one limit flag per sequence number, ranked from the oldest undecided window
  // because a rollback can reopen any window from there on. A command is turned into a mask of
  // the windows at or beyond its own in a first cycle and applied in the next.
  always_comb begin
    // a window in the top quarter of ranks lies behind the oldest undecided one, so every window is beyond it
    command_rank = short_window_q - decide_window;
    if (command_rank >= SEQ'(3 * 2 ** SEQ / 4)) begin
      command_rank = '0;
    end
    for (int window = 0; window < 2 ** SEQ; window++) begin
      command_mask_next[window] = SEQ'(SEQ'(window) - decide_window) >= command_rank;
    end

    // a window released now becomes the farthest one ahead
    if (release_mark) begin
      command_mask_next[decide_window] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_valid <= 1'b0;
    end else begin
      command_valid <= short_valid_q & ~restart_q;
    end
  end

  always_ff @(posedge clk) begin
    if (short_valid_q) begin
      command_enable <= short_enable_q;
      command_mask <= command_mask_next;
    end
  end

  always_comb begin
    short_flags_command = short_flags;
    if (command_valid) begin
      for (int window = 0; window < 2 ** SEQ; window++) begin
        if (command_mask[window]) begin
          short_flags_command[window] = command_enable;
        end
      end
    end

    short_flags_next = short_flags_command;
    if (release_mark) begin
      short_flags_next[decide_window] = short_flags_command[decide_window - 1'b1];
    end
    if (restart_q) begin
      short_flags_next = '0;
    end
  end

  // the open window after this cycle is one of few candidates, so select among their flags late
  always_comb begin
    short_mode_next = short_flags_command[open_window];
    if (window_close) begin
      short_mode_next = short_flags_command[open_window + 1'b1];
    end
    if (rollback) begin
      short_mode_next = short_flags_command[decide_window];
    end
    if (restart_q) begin
      short_mode_next = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      short_flags <= '0;
      short_mode <= 1'b0;
    end else begin
      short_flags <= short_flags_next;
      short_mode <= short_mode_next;
    end
  end

  // pause and resume
  // a rollback moves both partners back to the decided window, so a target set before it is dropped
  assign resume_active_next = pause_q & (resume_valid_q | resume_active) & ~restart_q & ~rollback;
  assign resume_target_next = resume_valid_q ? resume_window_q : resume_target;
  always_comb begin
    resume_reached = reached(open_window, resume_target_next);
    if (window_close) begin
      resume_reached = reached(open_window + 1'b1, resume_target_next);
    end
    if (restart_q) begin
      resume_reached = reached('0, resume_target_next);
    end
  end

  assign stop_point = pause_q & (~resume_active_next | resume_reached);
  assign stopped_next = stop_point & open_count_next == '0 & ~core_store_ready;
  assign idle_next = stopped_next & ~store_transfer & used == '0 & open_window == head_window;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      resume_active <= 1'b0;
      resume_target <= '0;
    end else begin
      resume_active <= resume_active_next;
      resume_target <= resume_target_next;
    end
  end

  // store ready, one cycle ahead: a store may sit in the input register and another on the pins.
  // A store and a read processed together end at most one window, so they share one close slot per cycle.
  assign space_demand = (COUNT_BITS + 2)'(used) + (COUNT_BITS + 2)'(store_transfer) + (COUNT_BITS + 2)'(core_store_ready);
  assign closed_held = open_window - head_window;
  assign held = (SEQ + 1)'(closed_held) + (SEQ + 1)'(open_count != '0);
  assign table_demand = held + (SEQ + 1)'(store_transfer) + (SEQ + 1)'(core_store_ready);
  assign undecided_demand = (SEQ + 1)'(undecided) + (SEQ + 1)'(store_transfer | read_transfer)
                          + (SEQ + 1)'(core_store_ready | core_read_ready);
  assign ready_space = space_demand < (COUNT_BITS + 2)'(DEPTH);
  assign ready_table = table_demand < (SEQ + 1)'(WINDOW_TABLE_SIZE);
  assign ready_undecided = undecided_demand < (SEQ + 1)'(MAX_UNDECIDED);

  // while paused, the ports take a transfer only every other cycle so that a window end is seen before the next is taken
  assign pause_gap = ~pause_q | ~(core_store_ready | core_read_ready);
  assign ready_next = ready_space & ready_table & ready_undecided & ~restart_q & pause_gap
                    & (~pause_q | open_count_next != '0 | ~stop_point);
  assign read_allowed = ready_undecided & pause_gap;

  // free entries with hysteresis
  assign free_entries = COUNT_BITS'(DEPTH) - used;
  assign low_next = status_low ? free_entries < COUNT_BITS'(LOW_EXIT_FREE) : free_entries < COUNT_BITS'(LOW_ENTER_FREE);

  // port registers; ready drops at the first edge of the port reset
  always_ff @(posedge clk) begin
    if (!port_rst_n || !rst_n) begin
      core_store_ready <= 1'b0;
    end else begin
      core_store_ready <= ready_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_window_closed <= 1'b0;
      core_window_short <= 1'b0;
      core_decision_valid <= 1'b0;
      core_decision_rollback <= 1'b0;
      core_epoch <= 1'b0;
      status_window <= '0;
      status_open_empty <= 1'b1;
      status_low <= 1'b0;
      status_stopped <= 1'b0;
      status_idle <= 1'b0;
      status_epoch <= 1'b0;
    end else begin
      core_window_closed <= window_close;
      core_window_short <= short_mode_next;
      core_decision_valid <= decision_take;
      core_decision_rollback <= rollback;
      core_epoch <= epoch_next;
      status_window <= open_next;
      status_open_empty <= open_count_next == '0;
      status_low <= low_next;
      status_stopped <= stopped_next;
      status_idle <= idle_next;
      status_epoch <= epoch_next;
    end
  end

endmodule
