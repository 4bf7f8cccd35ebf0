module release_queue
  import checker_pkg::*;
#(
  parameter logic [1:0] CORE = 2'd0
) (
  input  logic                      clk,
  input  logic                      rst_n,

  input  logic                      write_valid,
  input  logic [REQUEST_BITS-1:0]   write_request,
  output logic                      release_credit,

  output logic                      head_valid,
  output logic [REQUEST_BITS-1:0]   head_request,
  output logic                      head_store,
  output logic                      more,
  input  logic                      pop,

  output logic                      store_empty
);

  localparam int POINTER_BITS = $clog2(RELEASE_QUEUE_DEPTH);
  localparam int STORED_BITS = REQUEST_CORE_LSB;

  logic                    input_valid;
  logic [STORED_BITS-1:0]  input_request;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS:0]   unread_count;
  logic [POINTER_BITS:0]   unread_written;
  logic [POINTER_BITS:0]   store_count;
  logic                    read_issue;
  logic [REQUEST_BITS-1:0] memory_write_data;
  logic [REQUEST_BITS-1:0] memory_read_data;
  logic                    input_store;
  logic                    pop_store;
  logic                    unused_read_data;
  logic                    unused_write_request;

  // queue input register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= write_valid;
    end
  end

  always_ff @(posedge clk) begin
    input_request <= write_request[STORED_BITS-1:0];
  end

  assign unused_write_request = ^write_request[REQUEST_BITS-1:STORED_BITS];

  // request word with the core number filled in
  assign memory_write_data = {{(REQUEST_BITS - STORED_BITS - 2){1'b0}}, CORE, input_request};

  sram_128x64 u_memory_low (
    .clk           (clk),
    .write_enable  (input_valid),
    .write_address (write_pointer),
    .write_data    (memory_write_data[63:0]),
    .read_enable   (read_issue),
    .read_address  (read_pointer),
    .read_data     (memory_read_data[63:0])
  );

  sram_128x64 u_memory_high (
    .clk           (clk),
    .write_enable  (input_valid),
    .write_address (write_pointer),
    .write_data    (memory_write_data[127:64]),
    .read_enable   (read_issue),
    .read_address  (read_pointer),
    .read_data     (memory_read_data[127:64])
  );

  // head read
  // the head is the macro's read data, which holds until the next read. only entries written in an
  // earlier cycle are read, so a read never meets the write of the same word.
  assign read_issue = (unread_count != '0) && (!head_valid || pop);
  assign unread_written = unread_count + (POINTER_BITS+1)'(input_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      unread_count <= '0;
      head_valid <= 1'b0;
    end else begin
      if (input_valid) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (read_issue) begin
        read_pointer <= read_pointer + 1'b1;
        unread_count <= unread_written - 1'b1;
      end else begin
        unread_count <= unread_written;
      end
      head_valid <= read_issue || (head_valid && !pop);
    end
  end

  assign head_request = {{(REQUEST_BITS - STORED_BITS - 2){1'b0}}, CORE, memory_read_data[STORED_BITS-1:0]};

  assign more = unread_count != '0;
  assign unused_read_data = ^memory_read_data[REQUEST_BITS-1:STORED_BITS];
  assign head_store = !memory_read_data[REQUEST_READ_BIT];

  // stores held, for the pairing change
  // the count lags the pop by a cycle, which the pairing change allows for
  assign input_store = input_valid && !input_request[REQUEST_READ_BIT];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pop_store <= 1'b0;
      store_count <= '0;
    end else begin
      pop_store <= pop && head_store;
      store_count <= store_count + (POINTER_BITS+1)'(input_store) - (POINTER_BITS+1)'(pop_store);
    end
  end

  assign store_empty = store_count == '0;

  // one credit per entry that leaves
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_credit <= 1'b0;
    end else begin
      release_credit <= pop;
    end
  end

endmodule
