module l2_output_queue
  import checker_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic                    insert_valid,
  input  logic [REQUEST_BITS-1:0] insert_request,
  input  logic [1:0]              insert_order,
  output logic                    credit,

  output logic                    l2_valid,
  input  logic                    l2_ready,
  output logic [REQUEST_BITS-1:0] l2_data,

  output logic                    accepted_valid,
  output logic [1:0]              accepted_core,
  output logic [1:0]              accepted_order
);

  localparam int DEPTH = 3;
  localparam int STORED_BITS = REQUEST_CORE_LSB + 2;

  logic                   staging_valid;
  logic [STORED_BITS-1:0] staging_request;
  logic [1:0]             staging_order;
  logic                   head_valid;
  logic [STORED_BITS-1:0] head_request;
  logic [1:0]             head_order;
  logic [1:0][STORED_BITS-1:0] spare_request;
  logic [1:0][1:0]        spare_order;
  logic [1:0]             spare_count;
  logic                   spare_read;
  logic                   spare_write;
  logic                   advance;
  logic [STORED_BITS-1:0] advance_request;
  logic [STORED_BITS-1:0] hold_request;
  logic [1:0]             advance_order;
  logic [1:0]             hold_order;
  logic                   unused_request;

  assign unused_request = ^insert_request[REQUEST_BITS-1:STORED_BITS];

  // grant register, filled only against a credit
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      staging_valid <= 1'b0;
    end else begin
      staging_valid <= insert_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (insert_valid) begin
      staging_request <= insert_request[STORED_BITS-1:0];
      staging_order <= insert_order;
    end
  end

  assign credit = 3'(head_valid) + 3'(spare_count) + 3'(staging_valid) < 3'(DEPTH);

  // output queue, head at the pins and two spares
  // ready only selects between two prepared head values and moves two pointers, so the port input sees
  // one mux per flop. a spare is written whenever the grant register is full, since the credit keeps the
  // entry at the write pointer free.
  assign advance = head_valid && l2_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      spare_count <= '0;
      spare_read <= 1'b0;
      spare_write <= 1'b0;
    end else begin
      if (advance) begin
        head_valid <= spare_count != '0 || staging_valid;
        if (spare_count != '0) begin
          spare_read <= !spare_read;
          if (staging_valid) begin
            spare_write <= !spare_write;
          end else begin
            spare_count <= spare_count - 1'b1;
          end
        end
      end else begin
        head_valid <= head_valid || staging_valid;
        if (head_valid && staging_valid) begin
          spare_write <= !spare_write;
          spare_count <= spare_count + 1'b1;
        end
      end
    end
  end

  // with the head empty the spares are empty too, so both prepared values are the grant register
  always_comb begin
    if (spare_count != '0) begin
      advance_request = spare_request[spare_read];
      advance_order = spare_order[spare_read];
    end else begin
      advance_request = staging_request;
      advance_order = staging_order;
    end
    if (head_valid) begin
      hold_request = head_request;
      hold_order = head_order;
    end else begin
      hold_request = staging_request;
      hold_order = staging_order;
    end
  end

  always_ff @(posedge clk) begin
    head_request <= l2_ready ? advance_request : hold_request;
    head_order <= l2_ready ? advance_order : hold_order;
  end

  always_ff @(posedge clk) begin
    if (staging_valid) begin
      spare_request[spare_write] <= staging_request;
      spare_order[spare_write] <= staging_order;
    end
  end

  assign l2_valid = head_valid;

  assign l2_data = {{(REQUEST_BITS - STORED_BITS){1'b0}}, head_request};

  // accepted request, seen one cycle later by the arbiter and the pair order
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accepted_valid <= 1'b0;
      accepted_order <= '0;
    end else begin
      accepted_valid <= advance;
      accepted_order <= advance ? head_order : 2'b00;
    end
  end

  always_ff @(posedge clk) begin
    accepted_core <= head_request[REQUEST_CORE_LSB +: 2];
  end

endmodule
