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

  logic                     partition_rst_n;
  logic                     read_transfer;
  logic                     read_allowed;
  logic                     store_transfer;
  logic                     store_valid;
  logic                     store_empty;
  logic                     store_last;
  logic                     write_enable;
  logic [ENTRY_BITS-1:0]    write_entry;
  logic [ADDRESS_BITS-1:0]  store_address;
  logic [DATA_BITS-1:0]     store_data;
  logic [MASK_BITS-1:0]     store_mask;
  logic [CHECK_BITS-1:0]    store_check;

  logic                     discard;
  logic [ENTRY_BITS-1:0]    tail;
  logic                     fold_first;
  logic                     window_close;
  logic                     open_nonempty;
  logic [SEQUENCE_BITS-1:0] open_window;
  logic                     epoch;
  logic                     release_mark;
  logic [SLOT_BITS-1:0]     release_slot;
  logic                     rollback;
  logic [ENTRY_BITS-1:0]    issue_entry;
  logic [BUFFER_DEPTH-1:0]  issue_select;
  logic [COUNT_BITS-1:0]    released_pending;
  logic [COUNT_BITS-1:0]    unissued;
  logic                     issue_store;

  logic [ADDRESS_BITS-1:0]  drain_address;
  logic                     free_valid;
  logic [ENTRY_BITS-1:0]    free_entry;

  logic                     lookup_valid;
  logic                     lookup_hit;
  logic [ENTRY_BITS-1:0]    lookup_entry;
  logic                     lookup_multiple;
  logic                     lookup_open;

  logic                     forward_read_enable;
  logic [ENTRY_BITS-1:0]    forward_read_entry;
  logic [DATA_BITS-1:0]     forward_data;
  logic [MASK_BITS-1:0]     forward_mask;
  logic [CHECK_BITS-1:0]    forward_check;
  logic                     drain_read_enable;
  logic [ENTRY_BITS-1:0]    drain_read_entry;
  logic [DATA_BITS-1:0]     drain_data;
  logic [MASK_BITS-1:0]     drain_mask;
  logic [CHECK_BITS-1:0]    drain_check;
  logic                     unused_inputs;

  // reset registered once at the pin; only the ready registers also see the port directly
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      partition_rst_n <= 1'b0;
    end else begin
      partition_rst_n <= 1'b1;
    end
  end

  store_port u_store_port (
    .clk                (clk),
    .rst_n              (partition_rst_n),
    .core_store_valid   (core_store_valid),
    .core_store_ready   (core_store_ready),
    .core_store_address (core_store_address),
    .core_store_data    (core_store_data),
    .core_store_mask    (core_store_mask),
    .core_store_last    (core_store_last),
    .core_store_epoch   (core_store_epoch),
    .core_epoch         (core_epoch),
    .discard            (discard),
    .tail               (tail),
    .store_transfer     (store_transfer),
    .store_valid        (store_valid),
    .store_empty        (store_empty),
    .store_last         (store_last),
    .write_enable       (write_enable),
    .write_entry        (write_entry),
    .store_address      (store_address),
    .store_data         (store_data),
    .store_mask         (store_mask),
    .store_check        (store_check)
  );

  window_control u_window_control (
    .clk                    (clk),
    .rst_n                  (partition_rst_n),
    .port_rst_n             (rst_n),
    .store_transfer         (store_transfer),
    .store_valid            (store_valid),
    .store_empty            (store_empty),
    .store_last             (store_last),
    .discard                (discard),
    .tail                   (tail),
    .fold_first             (fold_first),
    .window_close           (window_close),
    .open_nonempty          (open_nonempty),
    .open_window            (open_window),
    .epoch                  (epoch),
    .release_mark           (release_mark),
    .release_slot           (release_slot),
    .rollback               (rollback),
    .issue_entry            (issue_entry),
    .issue_select           (issue_select),
    .released_pending       (released_pending),
    .unissued               (unissued),
    .issue_store            (issue_store),
    .read_transfer          (read_transfer),
    .core_read_ready        (core_read_ready),
    .read_allowed           (read_allowed),
    .decision_valid         (decision_valid),
    .decision_rollback      (decision_rollback),
    .pause                  (pause),
    .resume_valid           (resume_valid),
    .resume_window          (resume_window),
    .restart                (restart),
    .short_valid            (short_valid),
    .short_enable           (short_enable),
    .short_window           (short_window),
    .status_window          (status_window),
    .status_open_empty      (status_open_empty),
    .status_low             (status_low),
    .status_stopped         (status_stopped),
    .status_idle            (status_idle),
    .status_epoch           (status_epoch),
    .core_store_ready       (core_store_ready),
    .core_window_closed     (core_window_closed),
    .core_window_short      (core_window_short),
    .core_decision_valid    (core_decision_valid),
    .core_decision_rollback (core_decision_rollback),
    .core_epoch             (core_epoch)
  );

  address_array u_address_array (
    .clk               (clk),
    .rst_n             (partition_rst_n),
    .port_rst_n        (rst_n),
    .scan_enable       (scan_enable),
    .write_enable      (write_enable),
    .write_entry       (write_entry),
    .write_address     (store_address),
    .write_slot        (open_window[SLOT_BITS-1:0]),
    .tail              (tail),
    .open_slot         (open_window[SLOT_BITS-1:0]),
    .open_nonempty     (open_nonempty),
    .release_mark      (release_mark),
    .release_slot      (release_slot),
    .rollback          (rollback),
    .drain_select      (issue_select),
    .drain_address     (drain_address),
    .free_valid        (free_valid),
    .free_entry        (free_entry),
    .core_load_valid   (core_load_valid),
    .core_load_ready   (core_load_ready),
    .core_load_address (core_load_address),
    .lookup_valid      (lookup_valid),
    .lookup_hit        (lookup_hit),
    .lookup_entry      (lookup_entry),
    .lookup_multiple   (lookup_multiple),
    .lookup_open       (lookup_open)
  );

  window_buffer u_window_buffer (
    .clk                 (clk),
    .write_enable        (write_enable),
    .write_entry         (write_entry),
    .write_data          (store_data),
    .write_mask          (store_mask),
    .write_check         (store_check),
    .forward_read_enable (forward_read_enable),
    .forward_read_entry  (forward_read_entry),
    .forward_data        (forward_data),
    .forward_mask        (forward_mask),
    .forward_check       (forward_check),
    .drain_read_enable   (drain_read_enable),
    .drain_read_entry    (drain_read_entry),
    .drain_data          (drain_data),
    .drain_mask          (drain_mask),
    .drain_check         (drain_check)
  );

  forward_unit u_forward_unit (
    .clk                   (clk),
    .rst_n                 (partition_rst_n),
    .lookup_valid          (lookup_valid),
    .lookup_hit            (lookup_hit),
    .lookup_entry          (lookup_entry),
    .lookup_multiple       (lookup_multiple),
    .lookup_open           (lookup_open),
    .read_enable           (forward_read_enable),
    .read_entry            (forward_read_entry),
    .read_data             (forward_data),
    .read_mask             (forward_mask),
    .read_check            (forward_check),
    .core_forward_valid    (core_forward_valid),
    .core_forward_hit      (core_forward_hit),
    .core_forward_multiple (core_forward_multiple),
    .core_forward_open     (core_forward_open),
    .core_forward_data     (core_forward_data),
    .core_forward_mask     (core_forward_mask)
  );

  fingerprint_unit u_fingerprint_unit (
    .clk                (clk),
    .rst_n              (partition_rst_n),
    .fold_valid         (write_enable),
    .fold_first         (fold_first),
    .fold_word          ({store_mask, store_address, store_data}),
    .close_valid        (window_close),
    .close_window       (open_window),
    .close_epoch        (epoch),
    .fingerprint_valid  (fingerprint_valid),
    .fingerprint_crc    (fingerprint_crc),
    .fingerprint_window (fingerprint_window),
    .fingerprint_epoch  (fingerprint_epoch)
  );

  drain_unit u_drain_unit (
    .clk               (clk),
    .rst_n             (partition_rst_n),
    .port_rst_n        (rst_n),
    .core_read_valid   (core_read_valid),
    .core_read_ready   (core_read_ready),
    .core_read_address (core_read_address),
    .core_read_tag     (core_read_tag),
    .read_allowed      (read_allowed),
    .read_transfer     (read_transfer),
    .released_pending  (released_pending),
    .unissued          (unissued),
    .store_alloc       (write_enable),
    .rollback          (rollback),
    .issue_entry       (issue_entry),
    .issue_store       (issue_store),
    .drain_address     (drain_address),
    .free_valid        (free_valid),
    .free_entry        (free_entry),
    .read_enable       (drain_read_enable),
    .read_entry        (drain_read_entry),
    .read_data         (drain_data),
    .read_mask         (drain_mask),
    .read_check        (drain_check),
    .release_credit    (release_credit),
    .release_valid     (release_valid),
    .release_request   (release_request)
  );

  // register writes belong to the final revision
  assign core_regwrite_ready = 1'b0;
  assign unused_inputs = ^{core_regwrite_valid, core_regwrite_index, core_regwrite_data, core_regwrite_epoch, test_mode, scan_in};

  // scan chains are stitched after synthesis
  assign scan_out = '0;

endmodule
