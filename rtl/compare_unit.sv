module compare_unit
  import checker_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  // fingerprints and status from the partitions
  input  logic [3:0]                    fingerprint_valid,
  input  logic [3:0][31:0]              fingerprint_crc,
  input  logic [3:0]                    fingerprint_epoch,
  input  logic [3:0]                    status_low,
  input  logic [3:0][SEQUENCE_BITS-1:0] status_window,

  // active pairing
  input  logic                          pair_a_enable,
  input  logic [1:0]                    pair_a_vocal,
  input  logic [1:0]                    pair_a_mute,
  input  logic                          pair_b_enable,
  input  logic [1:0]                    pair_b_vocal,
  input  logic [1:0]                    pair_b_mute,
  input  logic [3:0]                    member_a,
  input  logic [3:0]                    member_b,
  input  logic [3:0]                    core_restart,

  // decisions and short commands to the partitions
  output logic [3:0]                    decision_valid,
  output logic [3:0]                    decision_rollback,
  output logic [3:0]                    short_valid,
  output logic [3:0]                    short_enable,
  output logic [3:0][SEQUENCE_BITS-1:0] short_window,

  // no fingerprint held, for the pairing change
  output logic [3:0]                    queue_empty,

  // one pulse per mismatch, counted beside the apb crossing
  output logic                          mismatch_a,
  output logic                          mismatch_b
);

  localparam int SPARE_DEPTH = 7;
  localparam logic [SEQUENCE_BITS-1:0] SHORT_LEAD = 5'd9;
  localparam logic [SEQUENCE_BITS-1:0] UNPAIRED_LEAD = 5'd2;

  logic [3:0]                    input_valid;
  logic [3:0][31:0]              input_crc;
  logic [3:0]                    input_epoch;
  logic [3:0]                    low;
  logic [3:0][SEQUENCE_BITS-1:0] window;

  logic [3:0]                    epoch;
  logic [3:0]                    head_held;
  logic [3:0][31:0]              head_value;
  logic [3:0][SPARE_DEPTH-1:0][31:0] spare;
  logic [3:0][2:0]               spare_read;
  logic [3:0][2:0]               spare_write;
  logic [3:0][2:0]               spare_count;
  logic [3:0]                    spare_busy;
  logic [3:0]                    refill;
  logic [3:0]                    flush;
  logic [3:0]                    input_live;
  logic [3:0]                    head_valid;
  logic [3:0][31:0]              head_crc;
  logic [15:0]                   equal;

  logic                          fire_a;
  logic                          fire_b;
  logic                          match_a;
  logic                          match_b;
  logic                          release_a;
  logic                          release_b;
  logic [3:0]                    consume;
  logic [3:0]                    rollback;

  logic [3:0][SEQUENCE_BITS-1:0] next_window;
  logic [3:0][SEQUENCE_BITS-1:0] switch_window;
  logic [SEQUENCE_BITS-1:0] switch_lead [4];
  logic [3:0]                    switch_pending;
  logic [3:0]                    settled;
  logic [SEQUENCE_BITS-1:0]      short_window_a;
  logic [SEQUENCE_BITS-1:0]      short_window_b;
  logic                          pair_low_a;
  logic                          pair_low_b;
  logic                          change_a;
  logic                          change_b;
  logic [3:0]                    short_state;
  logic [3:0]                    short_valid_next;
  logic [3:0]                    short_enable_next;
  logic [3:0][SEQUENCE_BITS-1:0] short_window_next;

  function automatic logic [2:0] next_spare(input logic [2:0] index);
    return (index == 3'(SPARE_DEPTH - 1)) ? 3'd0 : index + 3'd1;
  endfunction

  // input register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= '0;
      low <= '0;
    end else begin
      input_valid <= fingerprint_valid;
      low <= status_low;
    end
  end

  always_ff @(posedge clk) begin
    input_crc <= fingerprint_crc;
    input_epoch <= fingerprint_epoch;
    window <= status_window;
  end

  // queue heads
  // the head is a register of its own so that the comparison starts from flops. an empty queue takes the
  // arriving fingerprint directly, and one of an old epoch is dropped because its window was rolled back.
  always_comb begin
    for (int c = 0; c < 4; c++) begin
      input_live[c] = input_valid[c] && input_epoch[c] == epoch[c];
      head_valid[c] = (head_held[c] || input_live[c]) && !flush[c];
      head_crc[c] = head_held[c] ? head_value[c] : input_crc[c];
    end
    equal = '1;
    for (int i = 0; i < 4; i++) begin
      for (int j = 0; j < 4; j++) begin
        if (j > i) begin
          equal[4 * i + j] = head_crc[i] == head_crc[j];
          equal[4 * j + i] = head_crc[i] == head_crc[j];
        end
      end
    end
  end

  // compare the heads of each pair
  assign fire_a = pair_a_enable && head_valid[pair_a_vocal] && head_valid[pair_a_mute];
  assign fire_b = pair_b_enable && head_valid[pair_b_vocal] && head_valid[pair_b_mute];
  assign match_a = equal[{pair_a_vocal, pair_a_mute}];
  assign match_b = equal[{pair_b_vocal, pair_b_mute}];
  assign release_a = fire_a && match_a;
  assign release_b = fire_b && match_b;

  // unpaired cores are released as soon as the fingerprint arrives
  always_comb begin
    for (int c = 0; c < 4; c++) begin
      if (member_a[c]) begin
        consume[c] = fire_a;
        rollback[c] = fire_a && !match_a;
      end else if (member_b[c]) begin
        consume[c] = fire_b;
        rollback[c] = fire_b && !match_b;
      end else begin
        consume[c] = head_valid[c];
        rollback[c] = 1'b0;
      end
      spare_busy[c] = spare_count[c] != '0;
      refill[c] = head_held[c] && consume[c];
    end
  end

  // fingerprint queues, head register and seven spares
  // a rollback flushes both queues and flips both epochs one cycle after the decision, to keep the compare
  // out of the queue control. the pair takes no decision in that cycle.
  // a live fingerprint is always written at the spare write pointer, which moves only when the fingerprint
  // joins the spares. that entry is free because at most 8 windows are undecided.
  assign flush = decision_rollback;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_held <= '0;
      spare_read <= '0;
      spare_write <= '0;
      spare_count <= '0;
      epoch <= '0;
    end else begin
      for (int c = 0; c < 4; c++) begin
        if (flush[c]) begin
          head_held[c] <= 1'b0;
          spare_read[c] <= '0;
          spare_write[c] <= '0;
          spare_count[c] <= '0;
          epoch[c] <= !epoch[c];
        end else if (refill[c]) begin
          head_held[c] <= spare_busy[c] || input_live[c];
          if (spare_busy[c]) begin
            spare_read[c] <= next_spare(spare_read[c]);
            if (input_live[c]) begin
              spare_write[c] <= next_spare(spare_write[c]);
            end else begin
              spare_count[c] <= spare_count[c] - 1'b1;
            end
          end
        end else if (head_held[c]) begin
          if (input_live[c]) begin
            spare_write[c] <= next_spare(spare_write[c]);
            spare_count[c] <= spare_count[c] + 1'b1;
          end
        end else begin
          head_held[c] <= input_live[c] && !consume[c];
        end
      end
    end
  end

  for (genvar c = 0; c < 4; c++) begin : g_queue
    always_ff @(posedge clk) begin
      if (refill[c] || !head_held[c]) begin
        head_value[c] <= (refill[c] && spare_busy[c]) ? spare[c][spare_read[c]] : input_crc[c];
      end
      for (int i = 0; i < SPARE_DEPTH; i++) begin
        if (input_live[c] && spare_write[c] == 3'(i)) begin
          spare[c][i] <= input_crc[c];
        end
      end
    end
  end

  assign queue_empty = ~head_held & ~input_valid;

  // decisions
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decision_valid <= '0;
      decision_rollback <= '0;
    end else begin
      decision_valid <= consume;
      decision_rollback <= rollback;
    end
  end

  // oldest window per core whose decision has not been sent
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_window <= '0;
    end else begin
      for (int c = 0; c < 4; c++) begin
        if (core_restart[c]) begin
          next_window[c] <= '0;
        end else if (consume[c] && !rollback[c]) begin
          next_window[c] <= next_window[c] + 1'b1;
        end
      end
    end
  end

  // short windows
  // the window counts the decision sent in the same cycle, since both reach the partitions together.
  // a partition holds one pending switch, so a new command waits until every window before the previous
  // switch window has its decision sent, and a rollback cannot reach behind the switch any more.
  always_comb begin
    for (int c = 0; c < 4; c++) begin
      switch_lead[c] = next_window[c] - switch_window[c];
      settled[c] = !switch_pending[c] || !switch_lead[c][SEQUENCE_BITS-1];
    end
  end

  assign short_window_a = next_window[pair_a_vocal] + SHORT_LEAD + SEQUENCE_BITS'(release_a);
  assign short_window_b = next_window[pair_b_vocal] + SHORT_LEAD + SEQUENCE_BITS'(release_b);
  assign pair_low_a = low[pair_a_vocal] || low[pair_a_mute];
  assign pair_low_b = low[pair_b_vocal] || low[pair_b_mute];
  assign change_a = pair_a_enable && pair_low_a != short_state[pair_a_vocal] && settled[pair_a_vocal];
  assign change_b = pair_b_enable && pair_low_b != short_state[pair_b_vocal] && settled[pair_b_vocal];

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      if (member_a[c]) begin
        short_valid_next[c] = change_a;
        short_enable_next[c] = pair_low_a;
        short_window_next[c] = short_window_a;
      end else if (member_b[c]) begin
        short_valid_next[c] = change_b;
        short_enable_next[c] = pair_low_b;
        short_window_next[c] = short_window_b;
      end else begin
        short_valid_next[c] = low[c] != short_state[c] && settled[c];
        short_enable_next[c] = low[c];
        short_window_next[c] = window[c] + UNPAIRED_LEAD;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      short_state <= '0;
      short_valid <= '0;
      short_enable <= '0;
      switch_pending <= '0;
    end else begin
      for (int c = 0; c < 4; c++) begin
        if (core_restart[c]) begin
          short_state[c] <= 1'b0;
          short_valid[c] <= 1'b0;
          switch_pending[c] <= 1'b0;
        end else begin
          short_valid[c] <= short_valid_next[c];
          if (short_valid_next[c]) begin
            short_state[c] <= short_enable_next[c];
            switch_pending[c] <= 1'b1;
          end else if (settled[c]) begin
            switch_pending[c] <= 1'b0;
          end
        end
      end
      short_enable <= short_enable_next;
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 4; c++) begin
      if (short_valid_next[c]) begin
        switch_window[c] <= short_window_next[c];
      end
    end
  end

  always_ff @(posedge clk) begin
    short_window <= short_window_next;
  end

  // mismatches
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mismatch_a <= 1'b0;
      mismatch_b <= 1'b0;
    end else begin
      mismatch_a <= fire_a && !match_a;
      mismatch_b <= fire_b && !match_b;
    end
  end

endmodule
