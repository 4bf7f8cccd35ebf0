module store_port
  import checker_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic                    core_store_valid,
  input  logic                    core_store_ready,
  input  logic [ADDRESS_BITS-1:0] core_store_address,
  input  logic [DATA_BITS-1:0]    core_store_data,
  input  logic [MASK_BITS-1:0]    core_store_mask,
  input  logic                    core_store_last,
  input  logic                    core_store_epoch,
  input  logic                    core_epoch,

  input  logic                    discard,
  input  logic [ENTRY_BITS-1:0]   tail,

  output logic                    store_transfer,
  output logic                    store_valid,
  output logic                    store_empty,
  output logic                    store_last,
  output logic                    write_enable,
  output logic [ENTRY_BITS-1:0]   write_entry,
  output logic [ADDRESS_BITS-1:0] store_address,
  output logic [DATA_BITS-1:0]    store_data,
  output logic [MASK_BITS-1:0]    store_mask,
  output logic [CHECK_BITS-1:0]   store_check
);

  logic store_valid_q;
  logic store_epoch;
  logic ready_shown;
  logic epoch_shown;

  // input registers, with the ready and epoch shown in the transfer cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      store_valid_q <= 1'b0;
      ready_shown <= 1'b0;
      epoch_shown <= 1'b0;
    end else begin
      store_valid_q <= core_store_valid;
      ready_shown <= core_store_ready;
      epoch_shown <= core_epoch;
    end
  end

  always_ff @(posedge clk) begin
    if (core_store_valid) begin
      store_address <= core_store_address;
      store_data <= core_store_data;
      store_mask <= core_store_mask;
      store_last <= core_store_last;
      store_epoch <= core_store_epoch;
    end
  end

  // epoch check
  assign store_transfer = store_valid_q & ready_shown;
  assign store_valid = store_transfer & store_epoch == epoch_shown & ~discard;
  assign store_empty = store_mask == '0;

  // tail allocation
  assign write_enable = store_valid & ~store_empty;
  assign write_entry = tail;

  secded_encoder u_encoder (
    .payload ({store_mask, store_data}),
    .check   (store_check)
  );

endmodule
