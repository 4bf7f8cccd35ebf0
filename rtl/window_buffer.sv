module window_buffer
  import checker_pkg::*;
(
  input  logic                  clk,

  input  logic                  write_enable,
  input  logic [ENTRY_BITS-1:0] write_entry,
  input  logic [DATA_BITS-1:0]  write_data,
  input  logic [MASK_BITS-1:0]  write_mask,
  input  logic [CHECK_BITS-1:0] write_check,

  // bank a, forwarding
  input  logic                  forward_read_enable,
  input  logic [ENTRY_BITS-1:0] forward_read_entry,
  output logic [DATA_BITS-1:0]  forward_data,
  output logic [MASK_BITS-1:0]  forward_mask,
  output logic [CHECK_BITS-1:0] forward_check,

  // bank b, drain
  input  logic                  drain_read_enable,
  input  logic [ENTRY_BITS-1:0] drain_read_entry,
  output logic [DATA_BITS-1:0]  drain_data,
  output logic [MASK_BITS-1:0]  drain_mask,
  output logic [CHECK_BITS-1:0] drain_check
);

  localparam int SIDE_BITS = MASK_BITS + CHECK_BITS;

  logic [63:0] side_word;
  logic [63:0] forward_side;
  logic [63:0] drain_side;
  logic [5:0]  write_row;
  logic [5:0]  forward_row;
  logic [5:0]  drain_row;
  logic        unused_side;

  // second macro of a bank: mask and check bits, upper bits written as zero
  assign side_word = {{(64 - SIDE_BITS){1'b0}}, write_check, write_mask};
  assign write_row = 6'(write_entry);
  assign forward_row = 6'(forward_read_entry);
  assign drain_row = 6'(drain_read_entry);

  sram_64x64 u_bank_a_data (
    .clk           (clk),
    .write_enable  (write_enable),
    .write_address (write_row),
    .write_data    (write_data),
    .read_enable   (forward_read_enable),
    .read_address  (forward_row),
    .read_data     (forward_data)
  );

  sram_64x64 u_bank_a_side (
    .clk           (clk),
    .write_enable  (write_enable),
    .write_address (write_row),
    .write_data    (side_word),
    .read_enable   (forward_read_enable),
    .read_address  (forward_row),
    .read_data     (forward_side)
  );

  sram_64x64 u_bank_b_data (
    .clk           (clk),
    .write_enable  (write_enable),
    .write_address (write_row),
    .write_data    (write_data),
    .read_enable   (drain_read_enable),
    .read_address  (drain_row),
    .read_data     (drain_data)
  );

  sram_64x64 u_bank_b_side (
    .clk           (clk),
    .write_enable  (write_enable),
    .write_address (write_row),
    .write_data    (side_word),
    .read_enable   (drain_read_enable),
    .read_address  (drain_row),
    .read_data     (drain_side)
  );

  assign forward_mask = forward_side[MASK_BITS-1:0];
  assign forward_check = forward_side[SIDE_BITS-1:MASK_BITS];
  assign drain_mask = drain_side[MASK_BITS-1:0];
  assign drain_check = drain_side[SIDE_BITS-1:MASK_BITS];
  assign unused_side = ^{forward_side[63:SIDE_BITS], drain_side[63:SIDE_BITS]};

endmodule
