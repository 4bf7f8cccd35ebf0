module address_array
  import checker_pkg::*;
#(
  parameter int DEPTH = BUFFER_DEPTH
)
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    port_rst_n,
  input  logic                    scan_enable,

  // allocation
  input  logic                    write_enable,
  input  logic [ENTRY_BITS-1:0]   write_entry,
  input  logic [ADDRESS_BITS-1:0] write_address,
  input  logic [SLOT_BITS-1:0]    write_slot,
  input  logic [ENTRY_BITS-1:0]   tail,
  input  logic [SLOT_BITS-1:0]    open_slot,
  input  logic                    open_nonempty,

  // decisions
  input  logic                    release_mark,
  input  logic [SLOT_BITS-1:0]    release_slot,
  input  logic                    rollback,

  // drain
  input  logic [DEPTH-1:0]        drain_select,
  output logic [ADDRESS_BITS-1:0] drain_address,
  input  logic                    free_valid,
  input  logic [ENTRY_BITS-1:0]   free_entry,

  // core load port
  input  logic                    core_load_valid,
  output logic                    core_load_ready,
  input  logic [ADDRESS_BITS-1:0] core_load_address,

  // lookup result in the second load cycle
  output logic                    lookup_valid,
  output logic                    lookup_hit,
  output logic [ENTRY_BITS-1:0]   lookup_entry,
  output logic                    lookup_multiple,
  output logic                    lookup_open
);

  localparam int GROUP_SIZE = 8;
  localparam int GROUPS = (DEPTH + GROUP_SIZE - 1) / GROUP_SIZE;
  localparam int PADDED = GROUPS * GROUP_SIZE;

  function automatic logic several_set(logic [7:0] bits);
    logic seen;
    logic several;
    seen = 1'b0;
    several = 1'b0;
    for (int index = 0; index < 8; index++) begin
      several = several | (seen & bits[index]);
      seen = seen | bits[index];
    end
    return several;
  endfunction

  logic [ADDRESS_BITS-1:0] entry_address [DEPTH];
  logic [SLOT_BITS-1:0]    entry_slot [DEPTH];
  logic [DEPTH-1:0]        entry_clock;
  logic [DEPTH-1:0]        valid;
  logic [DEPTH-1:0]        valid_next;
  logic [DEPTH-1:0]        released;
  logic [DEPTH-1:0]        released_next;

  logic                    load_valid;
  logic                    load_valid_q;
  logic                    load_ready_shown;
  logic [ADDRESS_BITS-1:0] load_address;

  logic [PADDED-1:0]       match;
  logic [PADDED-1:0]       younger;
  logic [PADDED-1:0]       match_open;
  logic [7:0]              group_younger;
  logic [7:0]              group_older;
  logic [7:0]              group_any;
  logic [7:0]              group_several;
  logic [7:0]              group_open;
  logic [PADDED-1:0]       younger_match;
  logic [PADDED-1:0]       older_match;
  logic [PADDED-1:0]       youngest;
  logic [GROUPS-1:0]       younger_above_group;
  logic [GROUPS-1:0]       older_above_group;
  logic                    younger_above;
  logic                    older_above;
  logic                    any_younger;

  logic [DEPTH-1:0]        stage_youngest;
  logic [7:0]              stage_any;
  logic [7:0]              stage_several;
  logic [7:0]              stage_open;

  // entry fields, written only on allocation
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic [ADDRESS_BITS-1:0] address;
    logic [SLOT_BITS-1:0]    slot;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (write_enable && write_entry == ENTRY_BITS'(entry)),
      .test_enable (scan_enable),
      .gated_clk   (entry_clock[entry])
    );

    always_ff @(posedge entry_clock[entry]) begin
      address <= write_address;
      slot <= write_slot;
    end

    assign entry_address[entry] = address;
    assign entry_slot[entry] = slot;
  end

  // entry flags
  always_comb begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      valid_next[entry] = valid[entry];
      released_next[entry] = released[entry];
      if (release_mark && valid[entry] && entry_slot[entry] == release_slot) begin
        released_next[entry] = 1'b1;
      end
      if (rollback && !released[entry]) begin
        valid_next[entry] = 1'b0;
      end
      if (free_valid && free_entry == ENTRY_BITS'(entry)) begin
        valid_next[entry] = 1'b0;
      end
      if (write_enable && write_entry == ENTRY_BITS'(entry)) begin
        valid_next[entry] = 1'b1;
        released_next[entry] = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
      released <= '0;
    end else begin
      valid <= valid_next;
      released <= released_next;
    end
  end

  // one-hot head select keeps the wide read mux shallow
  always_comb begin
    drain_address = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      if (drain_select[entry]) begin
        drain_address = drain_address | entry_address[entry];
      end
    end
  end

  // load input registers
  // ready drops at the first edge of the port reset
  always_ff @(posedge clk) begin
    if (!port_rst_n || !rst_n) begin
      core_load_ready <= 1'b0;
    end else begin
      core_load_ready <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_ready_shown <= 1'b0;
      load_valid_q <= 1'b0;
    end else begin
      load_ready_shown <= core_load_ready;
      load_valid_q <= core_load_valid;
    end
  end

  assign load_valid = load_valid_q & load_ready_shown;

  always_ff @(posedge clk) begin
    if (core_load_valid) begin
      load_address <= core_load_address;
    end
  end

  // match against every held address
  // held windows have distinct slots, so an entry is in the open window when it carries the open slot
  // and that window holds a store
  always_comb begin
    match = '0;
    younger = '0;
    match_open = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      match[entry] = valid[entry] && entry_address[entry] == load_address;
      younger[entry] = ENTRY_BITS'(entry) < tail;
      match_open[entry] = match[entry] && open_nonempty && entry_slot[entry] == open_slot;
    end
  end

  // youngest hit: entries below the tail are younger than those at or above it
  assign younger_match = match & younger;
  assign older_match = match & ~younger;

  always_comb begin
    group_younger = '0;
    group_older = '0;
    group_any = '0;
    group_several = '0;
    group_open = '0;
    for (int group = 0; group < GROUPS; group++) begin
      group_younger[group] = |younger_match[group*GROUP_SIZE +: GROUP_SIZE];
      group_older[group] = |older_match[group*GROUP_SIZE +: GROUP_SIZE];
      group_any[group] = |match[group*GROUP_SIZE +: GROUP_SIZE];
      group_several[group] = several_set(match[group*GROUP_SIZE +: GROUP_SIZE]);
      group_open[group] = |match_open[group*GROUP_SIZE +: GROUP_SIZE];
    end
  end

  assign any_younger = |group_younger;

  // one-hot select from matches in higher entries, first across groups, then inside a group;
  // every reduction is written against a constant mask so that it stays a balanced tree
  always_comb begin
    for (int group = 0; group < GROUPS; group++) begin
      younger_above_group[group] = |(group_younger & ~((GROUPS'(2) << group) - 1'b1));
      older_above_group[group] = |(group_older & ~((GROUPS'(2) << group) - 1'b1));
      for (int position = 0; position < GROUP_SIZE; position++) begin
        younger_above = |(younger_match[group*GROUP_SIZE +: GROUP_SIZE] & ~((GROUP_SIZE'(2) << position) - 1'b1));
        older_above = |(older_match[group*GROUP_SIZE +: GROUP_SIZE] & ~((GROUP_SIZE'(2) << position) - 1'b1));
        youngest[group*GROUP_SIZE + position] = (younger_match[group*GROUP_SIZE + position] & ~younger_above & ~younger_above_group[group])
                                              | (older_match[group*GROUP_SIZE + position] & ~older_above & ~older_above_group[group] & ~any_younger);
      end
    end
  end

  // youngest hit registered as a one-hot vector before the bank read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_valid <= 1'b0;
    end else begin
      lookup_valid <= load_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage_youngest <= youngest[DEPTH-1:0];
    stage_any <= group_any;
    stage_several <= group_several;
    stage_open <= group_open;
  end

  // an entry freed since the match gives a miss
  always_comb begin
    lookup_entry = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      if (stage_youngest[entry]) begin
        lookup_entry = lookup_entry | ENTRY_BITS'(entry);
      end
    end
  end

  assign lookup_hit = lookup_valid & (|(stage_youngest & valid));
  assign lookup_multiple = (|stage_several) | several_set(stage_any);
  assign lookup_open = |stage_open;

endmodule
