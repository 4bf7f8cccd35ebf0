module pairing_control
  import checker_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          pin_rst_n,

  // exchange with the apb domain
  output logic                          exchange_request,
  output logic [80:0]                   exchange_status,
  input  logic                          exchange_acknowledge,
  input  logic [11:0]                   exchange_pairing,
  input  logic                          exchange_ready,

  // mismatches, queue state
  input  logic                          mismatch_a,
  input  logic                          mismatch_b,
  input  logic [3:0]                    store_empty,
  input  logic [3:0]                    compare_empty,
  input  logic                          order_empty_a,
  input  logic                          order_empty_b,

  // partition status
  input  logic [3:0][SEQUENCE_BITS-1:0] status_window,
  input  logic [3:0]                    status_stopped,
  input  logic [3:0]                    status_idle,
  input  logic [3:0]                    decision_rollback,

  // partition control
  output logic                          partition_enable,
  output logic [3:0]                    pause,
  output logic [3:0]                    resume_valid,
  output logic [3:0][SEQUENCE_BITS-1:0] resume_window,
  output logic [3:0]                    restart,

  // active pairing
  output logic                          pair_a_enable,
  output logic [1:0]                    pair_a_vocal,
  output logic [1:0]                    pair_a_mute,
  output logic                          pair_b_enable,
  output logic [1:0]                    pair_b_vocal,
  output logic [1:0]                    pair_b_mute,
  output logic [3:0]                    member_a,
  output logic [3:0]                    member_b,
  output logic [3:0]                    vocal_a,
  output logic [3:0]                    vocal_b,
  output logic [3:0]                    mute_a,
  output logic [3:0]                    mute_b,
  output logic [3:0]                    core_restart
);

  localparam int SETTLE_CYCLES = 15;

  typedef enum logic [1:0] {
    RUN,
    DRAIN,
    APPLY,
    RELEASE
  } change_state_t;

  logic                          acknowledge;
  logic                          apb_ready;
  logic                          exchange_start;
  logic                          exchange_done;
  logic [9:0]                    received;
  logic                          received_sequence;
  logic                          received_synced;
  logic                          seen_sequence;
  logic [31:0]                   mismatch_count_a;
  logic [31:0]                   mismatch_count_b;

  logic [9:0]                    target;
  logic [9:0]                    target_pairs;
  logic [9:0]                    active;
  logic [9:0]                    active_next;
  logic [9:0]                    change_target;
  change_state_t                 state;
  logic [3:0]                    settle;
  logic [3:0]                    affected;
  logic [3:0]                    start_affected;
  logic [1:0]                    changed;
  logic [3:0]                    old_member_a;
  logic [3:0]                    old_member_b;

  logic [3:0][SEQUENCE_BITS-1:0] window;
  logic [3:0]                    stopped;
  logic [3:0]                    idle;
  logic [1:0]                    differ;
  logic [3:0]                    resume_next;
  logic [3:0][SEQUENCE_BITS-1:0] resume_window_next;
  logic                          drained;
  logic                          start;
  logic                          apply;
  logic                          ready_to_apply;

  // fields of a disabled pair are ignored
  function automatic logic [9:0] pairs(input logic [9:0] pairing);
    logic [9:0] result;
    result = pairing;
    if (!pairing[0]) begin
      result[4:0] = '0;
    end
    if (!pairing[5]) begin
      result[9:5] = '0;
    end
    return result;
  endfunction

  function automatic logic [3:0] members(input logic enable, input logic [1:0] first, input logic [1:0] second);
    logic [3:0] result;
    for (int c = 0; c < 4; c++) begin
      result[c] = enable && (first == 2'(c) || second == 2'(c));
    end
    return result;
  endfunction

  function automatic logic [3:0] one_core(input logic enable, input logic [1:0] core);
    logic [3:0] result;
    for (int c = 0; c < 4; c++) begin
      result[c] = enable && core == 2'(c);
    end
    return result;
  endfunction

  // mismatch counts, saturating
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mismatch_count_a <= '0;
      mismatch_count_b <= '0;
    end else begin
      if (mismatch_a && mismatch_count_a != '1) begin
        mismatch_count_a <= mismatch_count_a + 1'b1;
      end
      if (mismatch_b && mismatch_count_b != '1) begin
        mismatch_count_b <= mismatch_count_b + 1'b1;
      end
    end
  end

  // exchange with the apb domain
  // four-phase handshake. the status word is held while the request is high and the apb side holds its
  // pairing while the acknowledge is high. the first exchange after reset reloads the pairing.
  synchronizer u_acknowledge_sync (
    .clk   (clk),
    .rst_n (pin_rst_n),
    .d     (exchange_acknowledge),
    .q     (acknowledge)
  );

  // the apb side may still answer a request from before the reset. no request is raised until it shows
  // that its side of the handshake has emptied since the reset.
  synchronizer u_ready_sync (
    .clk   (clk),
    .rst_n (pin_rst_n),
    .d     (exchange_ready),
    .q     (apb_ready)
  );

  assign exchange_start = apb_ready && !exchange_request && !acknowledge;
  assign exchange_done = exchange_request && acknowledge;
  assign received = exchange_pairing[9:0];
  assign received_sequence = exchange_pairing[10];
  assign received_synced = exchange_pairing[11];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      exchange_request <= 1'b0;
    end else if (exchange_start) begin
      exchange_request <= 1'b1;
    end else if (exchange_done) begin
      exchange_request <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (exchange_start) begin
      exchange_status <= {mismatch_count_b,
                          mismatch_count_a,
                          target,
                          member_a | member_b,
                          state != RUN || target_pairs != active,
                          seen_sequence,
                          partition_enable};
    end
  end

  // reload after reset, then new writes only
  // an apb side that has not yet reloaded its copy after an apb reset offers nothing new.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      partition_enable <= 1'b0;
      seen_sequence <= 1'b0;
      target <= '0;
    end else if (exchange_done) begin
      if (!partition_enable || (received_synced && received_sequence != seen_sequence)) begin
        target <= received;
        seen_sequence <= received_sequence;
      end
      partition_enable <= 1'b1;
    end
  end

  assign target_pairs = pairs(target);

  // partition status register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stopped <= '0;
      idle <= '0;
    end else begin
      stopped <= status_stopped;
      idle <= status_idle;
    end
  end

  always_ff @(posedge clk) begin
    window <= status_window;
  end

  // cores of every pair slot that changes, in the old and the new pairing
  assign old_member_a = members(active[0], active[2:1], active[4:3]);
  assign old_member_b = members(active[5], active[7:6], active[9:8]);

  always_comb begin
    start_affected = '0;
    if (target_pairs[4:0] != active[4:0]) begin
      start_affected = start_affected | old_member_a | members(target_pairs[0], target_pairs[2:1], target_pairs[4:3]);
    end
    if (target_pairs[9:5] != active[9:5]) begin
      start_affected = start_affected | old_member_b | members(target_pairs[5], target_pairs[7:6], target_pairs[9:8]);
    end
  end

  // old pairs: the partner behind runs up to the later window
  // the partner ahead need not have stopped. one that a buffer, table or queue limit holds mid-window can
  // only go on once the windows of the partner behind have decided its closed ones.
  always_comb begin
    resume_next = '0;
    resume_window_next = '0;
    differ = '0;
    for (int p = 0; p < 2; p++) begin
      logic [1:0]               first;
      logic [1:0]               second;
      logic [SEQUENCE_BITS-1:0] lead;
      first = (p == 0) ? active[2:1] : active[7:6];
      second = (p == 0) ? active[4:3] : active[9:8];
      lead = window[first] - window[second];
      if (changed[p] && active[5*p] && lead != '0) begin
        if (lead[SEQUENCE_BITS-1] && stopped[first]) begin
          differ[p] = 1'b1;
          resume_next[first] = 1'b1;
          resume_window_next[first] = window[second];
        end else if (!lead[SEQUENCE_BITS-1] && stopped[second]) begin
          differ[p] = 1'b1;
          resume_next[second] = 1'b1;
          resume_window_next[second] = window[first];
        end
      end
    end
  end

  assign drained = ((affected & ~(idle & store_empty & compare_empty)) == '0)
                && !(changed[0] && active[0] && !order_empty_a)
                && !(changed[1] && active[5] && !order_empty_b);
  assign start = state == RUN && partition_enable && settle == '0 && target_pairs != active;
  assign ready_to_apply = state == DRAIN && settle == '0 && differ == '0 && drained;
  assign apply = state == APPLY;

  always_comb begin
    active_next = active;
    if (!partition_enable && exchange_done) begin
      active_next = pairs(received);
    end else if (apply) begin
      active_next = change_target;
    end
  end

  // pairing change: pause, align the old partners, drain, apply, restart
  // status seen within SETTLE_CYCLES of a command or of a rollback sent to an affected core may predate
  // it, so nothing is decided in that time.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= RUN;
      active <= '0;
      change_target <= '0;
      changed <= '0;
      affected <= '0;
      settle <= '0;
      pause <= '1;
      resume_valid <= '0;
      restart <= '0;
    end else begin
      active <= active_next;
      resume_valid <= '0;
      restart <= '0;
      if (settle != '0) begin
        settle <= settle - 1'b1;
      end
      if (!partition_enable) begin
        if (exchange_done) begin
          pause <= '0;
        end
      end else begin
        case (state)
          RUN: begin
            if (start) begin
              state <= DRAIN;
              change_target <= target_pairs;
              changed[0] <= target_pairs[4:0] != active[4:0];
              changed[1] <= target_pairs[9:5] != active[9:5];
              affected <= start_affected;
              pause <= pause | start_affected;
              settle <= 4'(SETTLE_CYCLES);
            end
          end
          DRAIN: begin
            if ((decision_rollback & affected) != '0) begin
              settle <= 4'(SETTLE_CYCLES);
            end else if (settle == '0 && differ != '0) begin
              resume_valid <= resume_next;
              settle <= 4'(SETTLE_CYCLES);
            end else if (ready_to_apply) begin
              state <= APPLY;
            end
          end
          APPLY: begin
            state <= RELEASE;
            restart <= affected;
          end
          default: begin
            state <= RUN;
            pause <= pause & ~affected;
            changed <= '0;
            affected <= '0;
            settle <= 4'(SETTLE_CYCLES);
          end
        endcase
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 4; c++) begin
      if (resume_next[c]) begin
        resume_window[c] <= resume_window_next[c];
      end
    end
  end

  assign core_restart = affected & {4{apply}};

  // roles in the active pairing
  assign pair_a_enable = active[0];
  assign pair_a_vocal = active[2:1];
  assign pair_a_mute = active[4:3];
  assign pair_b_enable = active[5];
  assign pair_b_vocal = active[7:6];
  assign pair_b_mute = active[9:8];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      member_a <= '0;
      member_b <= '0;
      vocal_a <= '0;
      vocal_b <= '0;
      mute_a <= '0;
      mute_b <= '0;
    end else begin
      member_a <= members(active_next[0], active_next[2:1], active_next[4:3]);
      member_b <= members(active_next[5], active_next[7:6], active_next[9:8]);
      vocal_a <= one_core(active_next[0], active_next[2:1]);
      vocal_b <= one_core(active_next[5], active_next[7:6]);
      mute_a <= one_core(active_next[0], active_next[4:3]);
      mute_b <= one_core(active_next[5], active_next[9:8]);
    end
  end

endmodule
