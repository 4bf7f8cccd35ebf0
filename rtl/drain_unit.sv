module drain_unit
  import checker_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    port_rst_n,

  // core read port
  input  logic                    core_read_valid,
  output logic                    core_read_ready,
  input  logic [ADDRESS_BITS-1:0] core_read_address,
  input  logic [TAG_BITS-1:0]     core_read_tag,
  input  logic                    read_allowed,
  output logic                    read_transfer,

  // window control
  input  logic [COUNT_BITS-1:0]   released_pending,
  input  logic [COUNT_BITS-1:0]   unissued,
  input  logic                    store_alloc,
  input  logic                    rollback,
  input  logic [ENTRY_BITS-1:0]   issue_entry,
  output logic                    issue_store,

  // address array at the head
  input  logic [ADDRESS_BITS-1:0] drain_address,
  output logic                    free_valid,
  output logic [ENTRY_BITS-1:0]   free_entry,

  // bank b
  output logic                    read_enable,
  output logic [ENTRY_BITS-1:0]   read_entry,
  input  logic [DATA_BITS-1:0]    read_data,
  input  logic [MASK_BITS-1:0]    read_mask,
  input  logic [CHECK_BITS-1:0]   read_check,

  // release stream
  input  logic                    release_credit,
  output logic                    release_valid,
  output logic [REQUEST_BITS-1:0] release_request
);

  localparam int QUEUE_BITS = $clog2(READ_QUEUE_DEPTH);

  logic                           read_valid_q;
  logic                           read_ready_shown;
  logic [ADDRESS_BITS-1:0]        read_address_q;
  logic [TAG_BITS-1:0]            read_tag_q;
  logic                           credit_return;
  logic [CREDIT_BITS-1:0]         credits;
  logic                           credit_available;

  logic [ADDRESS_BITS-1:0]        queue_address [READ_QUEUE_DEPTH];
  logic [TAG_BITS-1:0]            queue_tag [READ_QUEUE_DEPTH];
  logic [COUNT_BITS-1:0]          queue_ahead [READ_QUEUE_DEPTH];
  logic [COUNT_BITS-1:0]          queue_ahead_next [READ_QUEUE_DEPTH];
  logic [QUEUE_BITS-1:0]          queue_head;
  logic [QUEUE_BITS-1:0]          queue_tail;
  logic [QUEUE_BITS:0]            queue_count;
  logic [QUEUE_BITS:0]            queue_count_next;
  logic [QUEUE_BITS+1:0]          queue_demand;
  logic                           issue_read;
  logic [COUNT_BITS-1:0]          pending_less;
  logic [COUNT_BITS-1:0]          unissued_more;
  logic [COUNT_BITS-1:0]          unissued_less;
  logic [COUNT_BITS-1:0]          ahead_less [READ_QUEUE_DEPTH];
  logic [READ_QUEUE_DEPTH-1:0]    ahead_clamp;

  logic                           stage_valid;
  logic                           stage_read;
  logic [ENTRY_BITS-1:0]          stage_entry;
  logic [ADDRESS_BITS-1:0]        stage_address;
  logic [TAG_BITS-1:0]            stage_tag;
  logic [PAYLOAD_BITS-1:0]        corrected;
  logic [REQUEST_CORE_LSB-1:0]    release_word;

  // input registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid_q <= 1'b0;
      read_ready_shown <= 1'b0;
      credit_return <= 1'b0;
    end else begin
      read_valid_q <= core_read_valid;
      read_ready_shown <= core_read_ready;
      credit_return <= release_credit;
    end
  end

  assign read_transfer = read_valid_q & read_ready_shown;

  always_ff @(posedge clk) begin
    if (core_read_valid) begin
      read_address_q <= core_read_address;
      read_tag_q <= core_read_tag;
    end
  end

  // issue: a read whose older stores have all left goes first, else the next released store
  assign credit_available = credits != '0;
  assign issue_read = queue_count != '0 && queue_ahead[queue_head] == '0 && credit_available;
  assign issue_store = released_pending != '0 && credit_available && !issue_read;
  assign read_enable = issue_store;
  assign read_entry = issue_entry;

  // stores ahead of each queued read; a new read also counts the store taken in its own cycle.
  // rollback and issue arrive late, so every candidate is prepared from registers and selected last
  assign pending_less = released_pending - 1'b1;
  assign unissued_more = unissued + 1'b1;
  assign unissued_less = unissued - 1'b1;

  always_comb begin
    for (int index = 0; index < READ_QUEUE_DEPTH; index++) begin
      ahead_less[index] = queue_ahead[index] - 1'b1;
      ahead_clamp[index] = queue_ahead[index] > released_pending;
      queue_ahead_next[index] = issue_store ? ahead_less[index] : queue_ahead[index];
      if (rollback && ahead_clamp[index]) begin
        queue_ahead_next[index] = issue_store ? pending_less : released_pending;
      end
      if (read_transfer && queue_tail == QUEUE_BITS'(index)) begin
        if (rollback) begin
          queue_ahead_next[index] = issue_store ? pending_less : released_pending;
        end else if (store_alloc) begin
          queue_ahead_next[index] = issue_store ? unissued : unissued_more;
        end else begin
          queue_ahead_next[index] = issue_store ? unissued_less : unissued;
        end
      end
    end
  end

  assign queue_count_next = queue_count + (QUEUE_BITS + 1)'(read_transfer) - (QUEUE_BITS + 1)'(issue_read);
  assign queue_demand = (QUEUE_BITS + 2)'(queue_count) + (QUEUE_BITS + 2)'(read_transfer) + (QUEUE_BITS + 2)'(core_read_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
      credits <= CREDIT_BITS'(RELEASE_QUEUE_DEPTH);
    end else begin
      queue_head <= queue_head + QUEUE_BITS'(issue_read);
      queue_tail <= queue_tail + QUEUE_BITS'(read_transfer);
      queue_count <= queue_count_next;
      credits <= credits - CREDIT_BITS'(issue_read | issue_store) + CREDIT_BITS'(credit_return);
    end
  end

  // ready drops at the first edge of the port reset
  always_ff @(posedge clk) begin
    if (!port_rst_n || !rst_n) begin
      core_read_ready <= 1'b0;
    end else begin
      core_read_ready <= read_allowed && queue_demand < (QUEUE_BITS + 2)'(READ_QUEUE_DEPTH);
    end
  end

  always_ff @(posedge clk) begin
    for (int index = 0; index < READ_QUEUE_DEPTH; index++) begin
      queue_ahead[index] <= queue_ahead_next[index];
      if (read_transfer && queue_tail == QUEUE_BITS'(index)) begin
        queue_address[index] <= read_address_q;
        queue_tag[index] <= read_tag_q;
      end
    end
  end

  // issue stage, bank b read in flight
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
      stage_read <= 1'b0;
    end else begin
      stage_valid <= issue_read | issue_store;
      stage_read <= issue_read;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_store) begin
      stage_entry <= issue_entry;
      stage_address <= drain_address;
    end else if (issue_read) begin
      stage_address <= queue_address[queue_head];
      stage_tag <= queue_tag[queue_head];
    end
  end

  // the entry is free once its store enters the release stream
  assign free_valid = stage_valid & ~stage_read;
  assign free_entry = stage_entry;

  secded_decoder u_decoder (
    .payload   ({read_mask, read_data}),
    .check     (read_check),
    .corrected (corrected)
  );

  // release stream registers; the core number is set by the top
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_valid <= 1'b0;
    end else begin
      release_valid <= stage_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (stage_valid) begin
      release_word[REQUEST_READ_BIT] <= stage_read;
      release_word[REQUEST_TAG_LSB +: TAG_BITS] <= stage_read ? stage_tag : '0;
      release_word[REQUEST_MASK_LSB +: MASK_BITS] <= stage_read ? '0 : corrected[PAYLOAD_BITS-1:DATA_BITS];
      release_word[REQUEST_ADDRESS_LSB +: ADDRESS_BITS] <= stage_address;
      release_word[REQUEST_DATA_LSB +: DATA_BITS] <= stage_read ? '0 : corrected[DATA_BITS-1:0];
    end
  end

  assign release_request = {{(REQUEST_BITS - REQUEST_CORE_LSB){1'b0}}, release_word};

endmodule
