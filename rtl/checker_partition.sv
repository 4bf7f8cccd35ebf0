module checker_partition
  import checker_pkg::*;
(
  input  logic           clk,
  input  logic           rst_n,

  // core interface
  input  logic           core_store_valid,
  output logic           core_store_ready,
  input  logic [36:0]    core_store_address,
  input  logic [63:0]    core_store_data,
  input  logic [7:0]     core_store_mask,
  input  logic           core_store_last,
  input  logic           core_store_epoch,
  input  logic           core_load_valid,
  output logic           core_load_ready,
  input  logic [36:0]    core_load_address,
  output logic           core_forward_valid,
  output logic           core_forward_hit,
  output logic           core_forward_multiple,
  output logic           core_forward_open,
  output logic [63:0]    core_forward_data,
  output logic [7:0]     core_forward_mask,
  input  logic           core_read_valid,
  output logic           core_read_ready,
  input  logic [36:0]    core_read_address,
  input  logic [7:0]     core_read_tag,
  output logic           core_window_closed,
  output logic           core_window_short,
  output logic           core_decision_valid,
  output logic           core_decision_rollback,
  output logic           core_epoch,
  input  logic           core_regwrite_valid,
  output logic           core_regwrite_ready,
  input  logic [5:0]     core_regwrite_index,
  input  logic [63:0]    core_regwrite_data,
  input  logic           core_regwrite_epoch,

  // top interface
  output logic           release_valid,
  output logic [127:0]   release_request,
  input  logic           release_credit,

  output logic           fingerprint_valid,
  output logic [31:0]    fingerprint_crc,
  output logic [4:0]     fingerprint_window,
  output logic           fingerprint_epoch,

  input  logic           decision_valid,
  input  logic           decision_rollback,

  output logic [4:0]     status_window,
  output logic           status_open_empty,
  output logic           status_low,
  output logic           status_stopped,
  output logic           status_idle,
  output logic           status_epoch,

  input  logic           pause,
  input  logic           resume_valid,
  input  logic [4:0]     resume_window,
  input  logic           restart,
  input  logic           short_valid,
  input  logic           short_enable,
  input  logic [4:0]     short_window,

  input  logic           scan_enable,
  input  logic           test_mode,
  input  logic [7:0]     scan_in,
  output logic [7:0]     scan_out
);

endmodule
