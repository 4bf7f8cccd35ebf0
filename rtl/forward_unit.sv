module forward_unit
  import checker_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // lookup result
  input  logic                  lookup_valid,
  input  logic                  lookup_hit,
  input  logic [ENTRY_BITS-1:0] lookup_entry,
  input  logic                  lookup_multiple,
  input  logic                  lookup_open,

  // bank a
  output logic                  read_enable,
  output logic [ENTRY_BITS-1:0] read_entry,
  input  logic [DATA_BITS-1:0]  read_data,
  input  logic [MASK_BITS-1:0]  read_mask,
  input  logic [CHECK_BITS-1:0] read_check,

  // core response
  output logic                  core_forward_valid,
  output logic                  core_forward_hit,
  output logic                  core_forward_multiple,
  output logic                  core_forward_open,
  output logic [DATA_BITS-1:0]  core_forward_data,
  output logic [MASK_BITS-1:0]  core_forward_mask
);

  logic                    stage_valid;
  logic                    stage_hit;
  logic                    stage_multiple;
  logic                    stage_open;
  logic [PAYLOAD_BITS-1:0] corrected;

  // bank a read at the hit entry
  assign read_enable = lookup_valid & lookup_hit;
  assign read_entry = lookup_entry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
      stage_hit <= 1'b0;
      stage_multiple <= 1'b0;
      stage_open <= 1'b0;
    end else begin
      stage_valid <= lookup_valid;
      stage_hit <= lookup_valid & lookup_hit;
      stage_multiple <= lookup_valid & lookup_hit & lookup_multiple;
      stage_open <= lookup_valid & lookup_hit & lookup_open;
    end
  end

  secded_decoder u_decoder (
    .payload   ({read_mask, read_data}),
    .check     (read_check),
    .corrected (corrected)
  );

  // response registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_forward_valid <= 1'b0;
      core_forward_hit <= 1'b0;
      core_forward_multiple <= 1'b0;
      core_forward_open <= 1'b0;
      core_forward_data <= '0;
      core_forward_mask <= '0;
    end else begin
      core_forward_valid <= stage_valid;
      core_forward_hit <= stage_hit;
      core_forward_multiple <= stage_multiple;
      core_forward_open <= stage_open;
      if (stage_valid) begin
        core_forward_data <= stage_hit ? corrected[DATA_BITS-1:0] : '0;
        core_forward_mask <= stage_hit ? corrected[PAYLOAD_BITS-1:DATA_BITS] : '0;
      end
    end
  end

endmodule
