module l2_arbiter
  import checker_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,

  // release queue heads
  input  logic [3:0]                   head_valid,
  input  logic [3:0][REQUEST_BITS-1:0] head_request,
  input  logic [3:0]                   head_store,
  input  logic [3:0]                   queue_more,
  output logic [3:0]                   grant,

  // roles in the active pairing
  input  logic [3:0]                   mute,
  input  logic [3:0]                   vocal_a,
  input  logic [3:0]                   vocal_b,

  // l2 write ports
  output logic                         l2_write0_valid,
  input  logic                         l2_write0_ready,
  output logic [REQUEST_BITS-1:0]      l2_write0_data,
  output logic                         l2_write1_valid,
  input  logic                         l2_write1_ready,
  output logic [REQUEST_BITS-1:0]      l2_write1_data,

  // vocal stores accepted by l2, per pair
  output logic [1:0]                   accepted_a,
  output logic [1:0]                   accepted_b
);

  logic [1:0]                   port_credit;
  logic [1:0]                   insert_valid;
  logic [1:0][REQUEST_BITS-1:0] insert_request;
  logic [1:0][1:0]              insert_order;
  logic [1:0]                   accepted_valid;
  logic [1:0][1:0]              accepted_core;
  logic [1:0][1:0]              accepted_order;

  logic [3:0]                   sendable;
  logic [3:0][2:0]              entry_count;
  logic [3:0][2:0]              entry_count_next;
  logic [3:0][2:0]              entry_left;
  logic [3:0]                   bound;
  logic [3:0]                   bound_next;
  logic [3:0]                   bound_port;
  logic [3:0]                   bound_port_next;
  logic [3:0]                   blocked;
  logic [3:0]                   blocked_next;
  logic [3:0]                   target_next;
  logic [7:0]                   permit;
  logic [7:0]                   permit_next;
  logic [7:0]                   select;
  logic [7:0]                   select_next;
  logic [7:0]                   candidate;
  logic [3:0]                   will_have;
  logic [7:0]                   port_grant;
  logic [1:0][1:0]              last_grant;
  logic [1:0][1:0]              last_grant_next;
  logic [7:0]                   waiting_bound;
  logic [1:0]                   busy;
  logic [1:0]                   share;
  logic [1:0]                   move;
  logic [7:0]                   keep;
  logic [3:0][1:0]              order;

  function automatic logic [3:0] round_robin(input logic [3:0] request, input logic [1:0] last);
    logic [3:0] pick;
    logic [1:0] index;
    logic       found;
    pick = '0;
    found = 1'b0;
    for (int step = 1; step <= 4; step++) begin
      index = last + 2'(step);
      if (!found && request[index]) begin
        pick[index] = 1'b1;
        found = 1'b1;
      end
    end
    return pick;
  endfunction

  function automatic logic [3:0] lowest(input logic [3:0] request);
    logic [3:0] pick;
    logic       found;
    pick = '0;
    found = 1'b0;
    for (int i = 0; i < 4; i++) begin
      if (!found && request[i]) begin
        pick[i] = 1'b1;
        found = 1'b1;
      end
    end
    return pick;
  endfunction

  // heads that may go to l2, a mute store waits for the pair order
  assign sendable = head_valid & ~(head_store & mute);

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      order[c] = {vocal_b[c] && head_store[c], vocal_a[c] && head_store[c]};
    end
  end

  // one grant per port per cycle, against the port's credit
  // each port's core is chosen a cycle ahead so that the grant and the data multiplexer see registered
  // selects. a chosen core with nothing to send leaves its port idle for that cycle.
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      port_grant[4 * p +: 4] = select[4 * p +: 4] & sendable & permit[4 * p +: 4] & {4{port_credit[p]}};
      insert_valid[p] = |port_grant[4 * p +: 4];
      insert_request[p] = '0;
      insert_order[p] = '0;
      for (int c = 0; c < 4; c++) begin
        insert_request[p] = insert_request[p] | (head_request[c] & {REQUEST_BITS{select[4 * p + c]}});
        insert_order[p] = insert_order[p] | (order[c] & {2{select[4 * p + c]}});
      end
    end
  end

  assign grant = port_grant[3:0] | port_grant[7:4];

  // round robin choice for the next cycle among the cores that will have a head to send
  always_comb begin
    for (int c = 0; c < 4; c++) begin
      if (mute[c]) begin
        will_have[c] = head_valid[c] && !head_store[c] && !grant[c];
      end else begin
        will_have[c] = (head_valid[c] && !grant[c]) || queue_more[c];
      end
    end
    for (int p = 0; p < 2; p++) begin
      last_grant_next[p] = last_grant[p];
      for (int c = 0; c < 4; c++) begin
        if (port_grant[4 * p + c]) begin
          last_grant_next[p] = 2'(c);
        end
      end
      candidate[4 * p +: 4] = permit_next[4 * p +: 4] & will_have;
      select_next[4 * p +: 4] = round_robin(candidate[4 * p +: 4], last_grant_next[p]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_grant <= '0;
      select <= '0;
    end else begin
      last_grant <= last_grant_next;
      select <= select_next;
    end
  end

  // requests in flight per core, which keep the core on its port
  always_comb begin
    for (int c = 0; c < 4; c++) begin
      entry_left[c] = entry_count[c];
      for (int p = 0; p < 2; p++) begin
        if (accepted_valid[p] && accepted_core[p] == 2'(c)) begin
          entry_left[c] = entry_left[c] - 3'd1;
        end
      end
      entry_count_next[c] = entry_left[c] + 3'(grant[c]);
      bound[c] = entry_count[c] != '0;
      bound_next[c] = grant[c] || entry_left[c] != '0;
      bound_port_next[c] = port_grant[4 + c] ? 1'b1 : (port_grant[c] ? 1'b0 : bound_port[c]);
    end
  end

  // port sharing
  // while two cores with waiting requests share a port and the other port is free, all but one are held
  // back until their requests have left, and then start on the other port.
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      for (int c = 0; c < 4; c++) begin
        waiting_bound[4 * p + c] = bound[c] && bound_port[c] == 1'(p) && sendable[c] && !blocked[c];
      end
      busy[p] = |waiting_bound[4 * p +: 4];
      share[p] = (waiting_bound[4 * p +: 4] & (waiting_bound[4 * p +: 4] - 4'd1)) != '0;
      keep[4 * p +: 4] = lowest(waiting_bound[4 * p +: 4]);
    end
    for (int p = 0; p < 2; p++) begin
      move[p] = share[p] && port_credit[1-p] && !busy[1-p];
    end
    for (int c = 0; c < 4; c++) begin
      blocked_next[c] = (blocked[c] && bound_next[c])
                     || (move[bound_port[c]] && waiting_bound[4 * bound_port[c] + c] && !keep[4 * bound_port[c] + c]);
      if (busy[0] && !busy[1]) begin
        target_next[c] = 1'b1;
      end else if (busy[1] && !busy[0]) begin
        target_next[c] = 1'b0;
      end else begin
        target_next[c] = c[0];
      end
    end
  end

  // port permits for the next cycle
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      for (int c = 0; c < 4; c++) begin
        if (bound_next[c]) begin
          permit_next[4 * p + c] = !blocked_next[c] && bound_port_next[c] == 1'(p);
        end else begin
          permit_next[4 * p + c] = !blocked_next[c] && target_next[c] == 1'(p);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_count <= '0;
      bound_port <= '0;
      blocked <= '0;
      permit <= '0;
    end else begin
      entry_count <= entry_count_next;
      bound_port <= bound_port_next;
      blocked <= blocked_next;
      permit <= permit_next;
    end
  end

  // output queues at the pins
  l2_output_queue u_port0 (
    .clk            (clk),
    .rst_n          (rst_n),
    .insert_valid   (insert_valid[0]),
    .insert_request (insert_request[0]),
    .insert_order   (insert_order[0]),
    .credit         (port_credit[0]),
    .l2_valid       (l2_write0_valid),
    .l2_ready       (l2_write0_ready),
    .l2_data        (l2_write0_data),
    .accepted_valid (accepted_valid[0]),
    .accepted_core  (accepted_core[0]),
    .accepted_order (accepted_order[0])
  );

  l2_output_queue u_port1 (
    .clk            (clk),
    .rst_n          (rst_n),
    .insert_valid   (insert_valid[1]),
    .insert_request (insert_request[1]),
    .insert_order   (insert_order[1]),
    .credit         (port_credit[1]),
    .l2_valid       (l2_write1_valid),
    .l2_ready       (l2_write1_ready),
    .l2_data        (l2_write1_data),
    .accepted_valid (accepted_valid[1]),
    .accepted_core  (accepted_core[1]),
    .accepted_order (accepted_order[1])
  );

  assign accepted_a = {accepted_order[1][0], accepted_order[0][0]};
  assign accepted_b = {accepted_order[1][1], accepted_order[0][1]};

endmodule
