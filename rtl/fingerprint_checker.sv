module fingerprint_checker
  import checker_pkg::*;
(
  input  logic           clk,
  input  logic           rst_n,

  // core 0
  input  logic           core0_store_valid,
  output logic           core0_store_ready,
  input  logic [36:0]    core0_store_address,
  input  logic [63:0]    core0_store_data,
  input  logic [7:0]     core0_store_mask,
  input  logic           core0_store_last,
  input  logic           core0_store_epoch,
  input  logic           core0_load_valid,
  output logic           core0_load_ready,
  input  logic [36:0]    core0_load_address,
  output logic           core0_forward_valid,
  output logic           core0_forward_hit,
  output logic           core0_forward_multiple,
  output logic           core0_forward_open,
  output logic [63:0]    core0_forward_data,
  output logic [7:0]     core0_forward_mask,
  input  logic           core0_read_valid,
  output logic           core0_read_ready,
  input  logic [36:0]    core0_read_address,
  input  logic [7:0]     core0_read_tag,
  output logic           core0_window_closed,
  output logic           core0_window_short,
  output logic           core0_decision_valid,
  output logic           core0_decision_rollback,
  output logic           core0_epoch,
  input  logic           core0_regwrite_valid,
  output logic           core0_regwrite_ready,
  input  logic [5:0]     core0_regwrite_index,
  input  logic [63:0]    core0_regwrite_data,
  input  logic           core0_regwrite_epoch,

  // core 1
  input  logic           core1_store_valid,
  output logic           core1_store_ready,
  input  logic [36:0]    core1_store_address,
  input  logic [63:0]    core1_store_data,
  input  logic [7:0]     core1_store_mask,
  input  logic           core1_store_last,
  input  logic           core1_store_epoch,
  input  logic           core1_load_valid,
  output logic           core1_load_ready,
  input  logic [36:0]    core1_load_address,
  output logic           core1_forward_valid,
  output logic           core1_forward_hit,
  output logic           core1_forward_multiple,
  output logic           core1_forward_open,
  output logic [63:0]    core1_forward_data,
  output logic [7:0]     core1_forward_mask,
  input  logic           core1_read_valid,
  output logic           core1_read_ready,
  input  logic [36:0]    core1_read_address,
  input  logic [7:0]     core1_read_tag,
  output logic           core1_window_closed,
  output logic           core1_window_short,
  output logic           core1_decision_valid,
  output logic           core1_decision_rollback,
  output logic           core1_epoch,
  input  logic           core1_regwrite_valid,
  output logic           core1_regwrite_ready,
  input  logic [5:0]     core1_regwrite_index,
  input  logic [63:0]    core1_regwrite_data,
  input  logic           core1_regwrite_epoch,

  // core 2
  input  logic           core2_store_valid,
  output logic           core2_store_ready,
  input  logic [36:0]    core2_store_address,
  input  logic [63:0]    core2_store_data,
  input  logic [7:0]     core2_store_mask,
  input  logic           core2_store_last,
  input  logic           core2_store_epoch,
  input  logic           core2_load_valid,
  output logic           core2_load_ready,
  input  logic [36:0]    core2_load_address,
  output logic           core2_forward_valid,
  output logic           core2_forward_hit,
  output logic           core2_forward_multiple,
  output logic           core2_forward_open,
  output logic [63:0]    core2_forward_data,
  output logic [7:0]     core2_forward_mask,
  input  logic           core2_read_valid,
  output logic           core2_read_ready,
  input  logic [36:0]    core2_read_address,
  input  logic [7:0]     core2_read_tag,
  output logic           core2_window_closed,
  output logic           core2_window_short,
  output logic           core2_decision_valid,
  output logic           core2_decision_rollback,
  output logic           core2_epoch,
  input  logic           core2_regwrite_valid,
  output logic           core2_regwrite_ready,
  input  logic [5:0]     core2_regwrite_index,
  input  logic [63:0]    core2_regwrite_data,
  input  logic           core2_regwrite_epoch,

  // core 3
  input  logic           core3_store_valid,
  output logic           core3_store_ready,
  input  logic [36:0]    core3_store_address,
  input  logic [63:0]    core3_store_data,
  input  logic [7:0]     core3_store_mask,
  input  logic           core3_store_last,
  input  logic           core3_store_epoch,
  input  logic           core3_load_valid,
  output logic           core3_load_ready,
  input  logic [36:0]    core3_load_address,
  output logic           core3_forward_valid,
  output logic           core3_forward_hit,
  output logic           core3_forward_multiple,
  output logic           core3_forward_open,
  output logic [63:0]    core3_forward_data,
  output logic [7:0]     core3_forward_mask,
  input  logic           core3_read_valid,
  output logic           core3_read_ready,
  input  logic [36:0]    core3_read_address,
  input  logic [7:0]     core3_read_tag,
  output logic           core3_window_closed,
  output logic           core3_window_short,
  output logic           core3_decision_valid,
  output logic           core3_decision_rollback,
  output logic           core3_epoch,
  input  logic           core3_regwrite_valid,
  output logic           core3_regwrite_ready,
  input  logic [5:0]     core3_regwrite_index,
  input  logic [63:0]    core3_regwrite_data,
  input  logic           core3_regwrite_epoch,

  // l2 write ports
  output logic           l2_write0_valid,
  input  logic           l2_write0_ready,
  output logic [127:0]   l2_write0_data,
  output logic           l2_write1_valid,
  input  logic           l2_write1_ready,
  output logic [127:0]   l2_write1_data,

  // apb
  input  logic           apb_clk,
  input  logic           apb_rst_n,
  input  logic [11:0]    apb_paddr,
  input  logic           apb_psel,
  input  logic           apb_penable,
  input  logic           apb_pwrite,
  input  logic [31:0]    apb_pwdata,
  output logic [31:0]    apb_prdata,
  output logic           apb_pready,
  output logic           apb_pslverr,
  output logic           irq_error,

  // test
  input  logic           scan_enable,
  input  logic           test_mode,
  input  logic [8:0]     scan_in,
  output logic [8:0]     scan_out
);

  logic                                fabric_sync_rst_n;
  logic                                fabric_rst_n;
  logic                                apb_sync_rst_n;
  logic                                fabric_rst_apb_n;
  logic                                partition_enable;
  logic                                partition_reset_stage0;
  logic                                partition_reset_stage1;
  logic                                partition_reset_stage2;
  logic                                partition_reset_stage3;

  // partition south pins
  logic [3:0]                          partition_release_valid;
  logic [3:0][REQUEST_BITS-1:0]        partition_release_request;
  logic [3:0]                          partition_release_credit;
  logic [3:0]                          partition_fingerprint_valid;
  logic [3:0][31:0]                    partition_fingerprint_crc;
  logic [3:0]                          partition_fingerprint_epoch;
  logic [3:0]                          partition_decision_valid;
  logic [3:0]                          partition_decision_rollback;
  logic [3:0][SEQUENCE_BITS-1:0]       partition_status_window;
  logic [3:0]                          partition_status_low;
  logic [3:0]                          partition_status_stopped;
  logic [3:0]                          partition_status_idle;
  logic [3:0]                          partition_pause;
  logic [3:0]                          partition_resume_valid;
  logic [3:0][SEQUENCE_BITS-1:0]       partition_resume_window;
  logic [3:0]                          partition_restart;
  logic [3:0]                          partition_short_valid;
  logic [3:0]                          partition_short_enable;
  logic [3:0][SEQUENCE_BITS-1:0]       partition_short_window;
  logic [4:0][7:0]                     scan_chain;

  // the same buses at the center, behind the channel registers of partitions 0 and 3
  logic [3:0]                          center_release_valid;
  logic [3:0][REQUEST_BITS-1:0]        center_release_request;
  logic [3:0]                          center_release_credit;
  logic [3:0]                          center_fingerprint_valid;
  logic [3:0][31:0]                    center_fingerprint_crc;
  logic [3:0]                          center_fingerprint_epoch;
  logic [3:0]                          center_decision_valid;
  logic [3:0]                          center_decision_rollback;
  logic [3:0][SEQUENCE_BITS-1:0]       center_status_window;
  logic [3:0]                          center_status_low;
  logic [3:0]                          center_status_stopped;
  logic [3:0]                          center_status_idle;
  logic [3:0]                          center_pause;
  logic [3:0]                          center_resume_valid;
  logic [3:0][SEQUENCE_BITS-1:0]       center_resume_window;
  logic [3:0]                          center_restart;
  logic [3:0]                          center_short_valid;
  logic [3:0]                          center_short_enable;
  logic [3:0][SEQUENCE_BITS-1:0]       center_short_window;

  // release queues and arbiter
  logic [3:0]                          head_valid;
  logic [3:0][REQUEST_BITS-1:0]        head_request;
  logic [3:0]                          head_store;
  logic [3:0]                          queue_more;
  logic [3:0]                          arbiter_grant;
  logic [3:0]                          mute_pop;
  logic [3:0]                          store_empty;
  logic [3:0]                          compare_empty;
  logic [1:0]                          accepted_a;
  logic [1:0]                          accepted_b;
  logic                                order_empty_a;
  logic                                order_empty_b;

  // active pairing
  logic                                pair_a_enable;
  logic [1:0]                          pair_a_vocal;
  logic [1:0]                          pair_a_mute;
  logic                                pair_b_enable;
  logic [1:0]                          pair_b_vocal;
  logic [1:0]                          pair_b_mute;
  logic [3:0]                          member_a;
  logic [3:0]                          member_b;
  logic [3:0]                          vocal_a;
  logic [3:0]                          vocal_b;
  logic [3:0]                          mute_a;
  logic [3:0]                          mute_b;
  logic [3:0]                          core_restart;

  // mismatches and the exchange with the apb domain
  logic                                mismatch_a;
  logic                                mismatch_b;
  logic                                exchange_request;
  logic [80:0]                         exchange_status;
  logic                                exchange_acknowledge;
  logic                                exchange_ready;
  logic [11:0]                         exchange_pairing;

  // partition outputs the top does not use, and the apb scan chain stitched later
  logic [3:0][SEQUENCE_BITS-1:0]       unused_fingerprint_window;
  logic [3:0]                          unused_status_open_empty;
  logic [3:0]                          unused_status_epoch;
  logic                                unused_scan_in;

  // resets
  reset_synchronizer u_fabric_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .sync_rst_n (fabric_sync_rst_n)
  );

  // the top's logic leaves reset one edge after the synchronizer. each partition takes the reset two flops
  // further down (partition_reset_stageN, then its own register), so after a pulse shorter than a cycle the
  // top would otherwise run again before the partitions' units had been reset, and take their requests.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fabric_rst_n <= 1'b0;
    end else begin
      fabric_rst_n <= fabric_sync_rst_n;
    end
  end

  reset_synchronizer u_apb_reset (
    .clk        (apb_clk),
    .rst_n      (apb_rst_n),
    .sync_rst_n (apb_sync_rst_n)
  );

  // fabric reset seen in the apb domain, to tell a reset of both domains from an apb reset alone
  reset_synchronizer u_fabric_reset_apb (
    .clk        (apb_clk),
    .rst_n      (rst_n),
    .sync_rst_n (fabric_rst_apb_n)
  );

  // partition resets
  // the partitions stay in reset until the pairing has been reloaded from the apb domain, so that no core
  // port accepts a transfer before the pairing is known. one flop per partition is placed near it, because
  // the reset runs the length of the strip. keep stops synthesis from merging the four equal flops.
  (* keep *)
  always_ff @(posedge clk) begin
    if (!fabric_rst_n) begin
      partition_reset_stage0 <= 1'b0;
    end else begin
      partition_reset_stage0 <= partition_enable;
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    if (!fabric_rst_n) begin
      partition_reset_stage1 <= 1'b0;
    end else begin
      partition_reset_stage1 <= partition_enable;
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    if (!fabric_rst_n) begin
      partition_reset_stage2 <= 1'b0;
    end else begin
      partition_reset_stage2 <= partition_enable;
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    if (!fabric_rst_n) begin
      partition_reset_stage3 <= 1'b0;
    end else begin
      partition_reset_stage3 <= partition_enable;
    end
  end

  // partitions
  assign scan_chain[0] = scan_in[7:0];

  checker_partition u_partition0 (
    .clk                    (clk),
    .rst_n                  (partition_reset_stage0),
    .core_store_valid       (core0_store_valid),
    .core_store_ready       (core0_store_ready),
    .core_store_address     (core0_store_address),
    .core_store_data        (core0_store_data),
    .core_store_mask        (core0_store_mask),
    .core_store_last        (core0_store_last),
    .core_store_epoch       (core0_store_epoch),
    .core_load_valid        (core0_load_valid),
    .core_load_ready        (core0_load_ready),
    .core_load_address      (core0_load_address),
    .core_forward_valid     (core0_forward_valid),
    .core_forward_hit       (core0_forward_hit),
    .core_forward_multiple  (core0_forward_multiple),
    .core_forward_open      (core0_forward_open),
    .core_forward_data      (core0_forward_data),
    .core_forward_mask      (core0_forward_mask),
    .core_read_valid        (core0_read_valid),
    .core_read_ready        (core0_read_ready),
    .core_read_address      (core0_read_address),
    .core_read_tag          (core0_read_tag),
    .core_window_closed     (core0_window_closed),
    .core_window_short      (core0_window_short),
    .core_decision_valid    (core0_decision_valid),
    .core_decision_rollback (core0_decision_rollback),
    .core_epoch             (core0_epoch),
    .core_regwrite_valid    (core0_regwrite_valid),
    .core_regwrite_ready    (core0_regwrite_ready),
    .core_regwrite_index    (core0_regwrite_index),
    .core_regwrite_data     (core0_regwrite_data),
    .core_regwrite_epoch    (core0_regwrite_epoch),
    .release_valid          (partition_release_valid[0]),
    .release_request        (partition_release_request[0]),
    .release_credit         (partition_release_credit[0]),
    .fingerprint_valid      (partition_fingerprint_valid[0]),
    .fingerprint_crc        (partition_fingerprint_crc[0]),
    .fingerprint_window     (unused_fingerprint_window[0]),
    .fingerprint_epoch      (partition_fingerprint_epoch[0]),
    .decision_valid         (partition_decision_valid[0]),
    .decision_rollback      (partition_decision_rollback[0]),
    .status_window          (partition_status_window[0]),
    .status_open_empty      (unused_status_open_empty[0]),
    .status_low             (partition_status_low[0]),
    .status_stopped         (partition_status_stopped[0]),
    .status_idle            (partition_status_idle[0]),
    .status_epoch           (unused_status_epoch[0]),
    .pause                  (partition_pause[0]),
    .resume_valid           (partition_resume_valid[0]),
    .resume_window          (partition_resume_window[0]),
    .restart                (partition_restart[0]),
    .short_valid            (partition_short_valid[0]),
    .short_enable           (partition_short_enable[0]),
    .short_window           (partition_short_window[0]),
    .scan_enable            (scan_enable),
    .test_mode              (test_mode),
    .scan_in                (scan_chain[0]),
    .scan_out               (scan_chain[1])
  );

  checker_partition u_partition1 (
    .clk                    (clk),
    .rst_n                  (partition_reset_stage1),
    .core_store_valid       (core1_store_valid),
    .core_store_ready       (core1_store_ready),
    .core_store_address     (core1_store_address),
    .core_store_data        (core1_store_data),
    .core_store_mask        (core1_store_mask),
    .core_store_last        (core1_store_last),
    .core_store_epoch       (core1_store_epoch),
    .core_load_valid        (core1_load_valid),
    .core_load_ready        (core1_load_ready),
    .core_load_address      (core1_load_address),
    .core_forward_valid     (core1_forward_valid),
    .core_forward_hit       (core1_forward_hit),
    .core_forward_multiple  (core1_forward_multiple),
    .core_forward_open      (core1_forward_open),
    .core_forward_data      (core1_forward_data),
    .core_forward_mask      (core1_forward_mask),
    .core_read_valid        (core1_read_valid),
    .core_read_ready        (core1_read_ready),
    .core_read_address      (core1_read_address),
    .core_read_tag          (core1_read_tag),
    .core_window_closed     (core1_window_closed),
    .core_window_short      (core1_window_short),
    .core_decision_valid    (core1_decision_valid),
    .core_decision_rollback (core1_decision_rollback),
    .core_epoch             (core1_epoch),
    .core_regwrite_valid    (core1_regwrite_valid),
    .core_regwrite_ready    (core1_regwrite_ready),
    .core_regwrite_index    (core1_regwrite_index),
    .core_regwrite_data     (core1_regwrite_data),
    .core_regwrite_epoch    (core1_regwrite_epoch),
    .release_valid          (partition_release_valid[1]),
    .release_request        (partition_release_request[1]),
    .release_credit         (partition_release_credit[1]),
    .fingerprint_valid      (partition_fingerprint_valid[1]),
    .fingerprint_crc        (partition_fingerprint_crc[1]),
    .fingerprint_window     (unused_fingerprint_window[1]),
    .fingerprint_epoch      (partition_fingerprint_epoch[1]),
    .decision_valid         (partition_decision_valid[1]),
    .decision_rollback      (partition_decision_rollback[1]),
    .status_window          (partition_status_window[1]),
    .status_open_empty      (unused_status_open_empty[1]),
    .status_low             (partition_status_low[1]),
    .status_stopped         (partition_status_stopped[1]),
    .status_idle            (partition_status_idle[1]),
    .status_epoch           (unused_status_epoch[1]),
    .pause                  (partition_pause[1]),
    .resume_valid           (partition_resume_valid[1]),
    .resume_window          (partition_resume_window[1]),
    .restart                (partition_restart[1]),
    .short_valid            (partition_short_valid[1]),
    .short_enable           (partition_short_enable[1]),
    .short_window           (partition_short_window[1]),
    .scan_enable            (scan_enable),
    .test_mode              (test_mode),
    .scan_in                (scan_chain[1]),
    .scan_out               (scan_chain[2])
  );

  checker_partition u_partition2 (
    .clk                    (clk),
    .rst_n                  (partition_reset_stage2),
    .core_store_valid       (core2_store_valid),
    .core_store_ready       (core2_store_ready),
    .core_store_address     (core2_store_address),
    .core_store_data        (core2_store_data),
    .core_store_mask        (core2_store_mask),
    .core_store_last        (core2_store_last),
    .core_store_epoch       (core2_store_epoch),
    .core_load_valid        (core2_load_valid),
    .core_load_ready        (core2_load_ready),
    .core_load_address      (core2_load_address),
    .core_forward_valid     (core2_forward_valid),
    .core_forward_hit       (core2_forward_hit),
    .core_forward_multiple  (core2_forward_multiple),
    .core_forward_open      (core2_forward_open),
    .core_forward_data      (core2_forward_data),
    .core_forward_mask      (core2_forward_mask),
    .core_read_valid        (core2_read_valid),
    .core_read_ready        (core2_read_ready),
    .core_read_address      (core2_read_address),
    .core_read_tag          (core2_read_tag),
    .core_window_closed     (core2_window_closed),
    .core_window_short      (core2_window_short),
    .core_decision_valid    (core2_decision_valid),
    .core_decision_rollback (core2_decision_rollback),
    .core_epoch             (core2_epoch),
    .core_regwrite_valid    (core2_regwrite_valid),
    .core_regwrite_ready    (core2_regwrite_ready),
    .core_regwrite_index    (core2_regwrite_index),
    .core_regwrite_data     (core2_regwrite_data),
    .core_regwrite_epoch    (core2_regwrite_epoch),
    .release_valid          (partition_release_valid[2]),
    .release_request        (partition_release_request[2]),
    .release_credit         (partition_release_credit[2]),
    .fingerprint_valid      (partition_fingerprint_valid[2]),
    .fingerprint_crc        (partition_fingerprint_crc[2]),
    .fingerprint_window     (unused_fingerprint_window[2]),
    .fingerprint_epoch      (partition_fingerprint_epoch[2]),
    .decision_valid         (partition_decision_valid[2]),
    .decision_rollback      (partition_decision_rollback[2]),
    .status_window          (partition_status_window[2]),
    .status_open_empty      (unused_status_open_empty[2]),
    .status_low             (partition_status_low[2]),
    .status_stopped         (partition_status_stopped[2]),
    .status_idle            (partition_status_idle[2]),
    .status_epoch           (unused_status_epoch[2]),
    .pause                  (partition_pause[2]),
    .resume_valid           (partition_resume_valid[2]),
    .resume_window          (partition_resume_window[2]),
    .restart                (partition_restart[2]),
    .short_valid            (partition_short_valid[2]),
    .short_enable           (partition_short_enable[2]),
    .short_window           (partition_short_window[2]),
    .scan_enable            (scan_enable),
    .test_mode              (test_mode),
    .scan_in                (scan_chain[2]),
    .scan_out               (scan_chain[3])
  );

  checker_partition u_partition3 (
    .clk                    (clk),
    .rst_n                  (partition_reset_stage3),
    .core_store_valid       (core3_store_valid),
    .core_store_ready       (core3_store_ready),
    .core_store_address     (core3_store_address),
    .core_store_data        (core3_store_data),
    .core_store_mask        (core3_store_mask),
    .core_store_last        (core3_store_last),
    .core_store_epoch       (core3_store_epoch),
    .core_load_valid        (core3_load_valid),
    .core_load_ready        (core3_load_ready),
    .core_load_address      (core3_load_address),
    .core_forward_valid     (core3_forward_valid),
    .core_forward_hit       (core3_forward_hit),
    .core_forward_multiple  (core3_forward_multiple),
    .core_forward_open      (core3_forward_open),
    .core_forward_data      (core3_forward_data),
    .core_forward_mask      (core3_forward_mask),
    .core_read_valid        (core3_read_valid),
    .core_read_ready        (core3_read_ready),
    .core_read_address      (core3_read_address),
    .core_read_tag          (core3_read_tag),
    .core_window_closed     (core3_window_closed),
    .core_window_short      (core3_window_short),
    .core_decision_valid    (core3_decision_valid),
    .core_decision_rollback (core3_decision_rollback),
    .core_epoch             (core3_epoch),
    .core_regwrite_valid    (core3_regwrite_valid),
    .core_regwrite_ready    (core3_regwrite_ready),
    .core_regwrite_index    (core3_regwrite_index),
    .core_regwrite_data     (core3_regwrite_data),
    .core_regwrite_epoch    (core3_regwrite_epoch),
    .release_valid          (partition_release_valid[3]),
    .release_request        (partition_release_request[3]),
    .release_credit         (partition_release_credit[3]),
    .fingerprint_valid      (partition_fingerprint_valid[3]),
    .fingerprint_crc        (partition_fingerprint_crc[3]),
    .fingerprint_window     (unused_fingerprint_window[3]),
    .fingerprint_epoch      (partition_fingerprint_epoch[3]),
    .decision_valid         (partition_decision_valid[3]),
    .decision_rollback      (partition_decision_rollback[3]),
    .status_window          (partition_status_window[3]),
    .status_open_empty      (unused_status_open_empty[3]),
    .status_low             (partition_status_low[3]),
    .status_stopped         (partition_status_stopped[3]),
    .status_idle            (partition_status_idle[3]),
    .status_epoch           (unused_status_epoch[3]),
    .pause                  (partition_pause[3]),
    .resume_valid           (partition_resume_valid[3]),
    .resume_window          (partition_resume_window[3]),
    .restart                (partition_restart[3]),
    .short_valid            (partition_short_valid[3]),
    .short_enable           (partition_short_enable[3]),
    .short_window           (partition_short_window[3]),
    .scan_enable            (scan_enable),
    .test_mode              (test_mode),
    .scan_in                (scan_chain[3]),
    .scan_out               (scan_chain[4])
  );

  assign scan_out = {1'b0, scan_chain[4]};
  assign unused_scan_in = scan_in[8];

  // channel registers for the end partitions
  for (genvar n = 0; n < 4; n++) begin : g_channel
    if (n == 0 || n == 3) begin : g_registered
      channel_register #(
        .CONTROL_WIDTH (5),
        .DATA_WIDTH    (REQUEST_BITS + 32 + 1 + SEQUENCE_BITS)
      ) u_north (
        .clk         (clk),
        .rst_n       (fabric_rst_n),
        .control_in  ({partition_release_valid[n],
                       partition_fingerprint_valid[n],
                       partition_status_low[n],
                       partition_status_stopped[n],
                       partition_status_idle[n]}),
        .data_in     ({partition_release_request[n],
                       partition_fingerprint_crc[n],
                       partition_fingerprint_epoch[n],
                       partition_status_window[n]}),
        .control_out ({center_release_valid[n],
                       center_fingerprint_valid[n],
                       center_status_low[n],
                       center_status_stopped[n],
                       center_status_idle[n]}),
        .data_out    ({center_release_request[n],
                       center_fingerprint_crc[n],
                       center_fingerprint_epoch[n],
                       center_status_window[n]})
      );

      channel_register #(
        .CONTROL_WIDTH (8),
        .DATA_WIDTH    (2 * SEQUENCE_BITS)
      ) u_south (
        .clk         (clk),
        .rst_n       (fabric_rst_n),
        .control_in  ({center_release_credit[n],
                       center_decision_valid[n],
                       center_decision_rollback[n],
                       center_pause[n],
                       center_resume_valid[n],
                       center_restart[n],
                       center_short_valid[n],
                       center_short_enable[n]}),
        .data_in     ({center_resume_window[n], center_short_window[n]}),
        .control_out ({partition_release_credit[n],
                       partition_decision_valid[n],
                       partition_decision_rollback[n],
                       partition_pause[n],
                       partition_resume_valid[n],
                       partition_restart[n],
                       partition_short_valid[n],
                       partition_short_enable[n]}),
        .data_out    ({partition_resume_window[n], partition_short_window[n]})
      );
    end else begin : g_direct
      assign center_release_valid[n] = partition_release_valid[n];
      assign center_release_request[n] = partition_release_request[n];
      assign center_fingerprint_valid[n] = partition_fingerprint_valid[n];
      assign center_fingerprint_crc[n] = partition_fingerprint_crc[n];
      assign center_fingerprint_epoch[n] = partition_fingerprint_epoch[n];
      assign center_status_window[n] = partition_status_window[n];
      assign center_status_low[n] = partition_status_low[n];
      assign center_status_stopped[n] = partition_status_stopped[n];
      assign center_status_idle[n] = partition_status_idle[n];
      assign partition_release_credit[n] = center_release_credit[n];
      assign partition_decision_valid[n] = center_decision_valid[n];
      assign partition_decision_rollback[n] = center_decision_rollback[n];
      assign partition_pause[n] = center_pause[n];
      assign partition_resume_valid[n] = center_resume_valid[n];
      assign partition_resume_window[n] = center_resume_window[n];
      assign partition_restart[n] = center_restart[n];
      assign partition_short_valid[n] = center_short_valid[n];
      assign partition_short_enable[n] = center_short_enable[n];
      assign partition_short_window[n] = center_short_window[n];
    end
  end

  // compare unit
  compare_unit u_compare (
    .clk               (clk),
    .rst_n             (fabric_rst_n),
    .fingerprint_valid (center_fingerprint_valid),
    .fingerprint_crc   (center_fingerprint_crc),
    .fingerprint_epoch (center_fingerprint_epoch),
    .status_low        (center_status_low),
    .status_window     (center_status_window),
    .pair_a_enable     (pair_a_enable),
    .pair_a_vocal      (pair_a_vocal),
    .pair_a_mute       (pair_a_mute),
    .pair_b_enable     (pair_b_enable),
    .pair_b_vocal      (pair_b_vocal),
    .pair_b_mute       (pair_b_mute),
    .member_a          (member_a),
    .member_b          (member_b),
    .core_restart      (core_restart),
    .decision_valid    (center_decision_valid),
    .decision_rollback (center_decision_rollback),
    .short_valid       (center_short_valid),
    .short_enable      (center_short_enable),
    .short_window      (center_short_window),
    .queue_empty       (compare_empty),
    .mismatch_a        (mismatch_a),
    .mismatch_b        (mismatch_b)
  );

  // release queues
  for (genvar n = 0; n < 4; n++) begin : g_release
    release_queue #(
      .CORE (2'(n))
    ) u_queue (
      .clk            (clk),
      .rst_n          (fabric_rst_n),
      .write_valid    (center_release_valid[n]),
      .write_request  (center_release_request[n]),
      .release_credit (center_release_credit[n]),
      .head_valid     (head_valid[n]),
      .head_request   (head_request[n]),
      .head_store     (head_store[n]),
      .more           (queue_more[n]),
      .pop            (arbiter_grant[n] || mute_pop[n]),
      .store_empty    (store_empty[n])
    );
  end

  // l2 write ports
  l2_arbiter u_arbiter (
    .clk             (clk),
    .rst_n           (fabric_rst_n),
    .head_valid      (head_valid),
    .head_request    (head_request),
    .head_store      (head_store),
    .queue_more      (queue_more),
    .grant           (arbiter_grant),
    .mute            (mute_a | mute_b),
    .vocal_a         (vocal_a),
    .vocal_b         (vocal_b),
    .l2_write0_valid (l2_write0_valid),
    .l2_write0_ready (l2_write0_ready),
    .l2_write0_data  (l2_write0_data),
    .l2_write1_valid (l2_write1_valid),
    .l2_write1_ready (l2_write1_ready),
    .l2_write1_data  (l2_write1_data),
    .accepted_a      (accepted_a),
    .accepted_b      (accepted_b)
  );

  // mute stores follow their vocal copies
  pair_order u_pair_order (
    .clk        (clk),
    .rst_n      (fabric_rst_n),
    .mute_a     (mute_a),
    .mute_b     (mute_b),
    .accepted_a (accepted_a),
    .accepted_b (accepted_b),
    .head_valid (head_valid),
    .head_store (head_store),
    .mute_pop   (mute_pop),
    .empty_a    (order_empty_a),
    .empty_b    (order_empty_b)
  );

  // pairing, reload and pairing changes
  pairing_control u_pairing (
    .clk                  (clk),
    .rst_n                (fabric_rst_n),
    .pin_rst_n            (rst_n),
    .exchange_request     (exchange_request),
    .exchange_status      (exchange_status),
    .exchange_acknowledge (exchange_acknowledge),
    .exchange_pairing     (exchange_pairing),
    .exchange_ready       (exchange_ready),
    .mismatch_a           (mismatch_a),
    .mismatch_b           (mismatch_b),
    .store_empty          (store_empty),
    .compare_empty        (compare_empty),
    .order_empty_a        (order_empty_a),
    .order_empty_b        (order_empty_b),
    .status_window        (center_status_window),
    .status_stopped       (center_status_stopped),
    .status_idle          (center_status_idle),
    .decision_rollback    (center_decision_valid & center_decision_rollback),
    .partition_enable     (partition_enable),
    .pause                (center_pause),
    .resume_valid         (center_resume_valid),
    .resume_window        (center_resume_window),
    .restart              (center_restart),
    .pair_a_enable        (pair_a_enable),
    .pair_a_vocal         (pair_a_vocal),
    .pair_a_mute          (pair_a_mute),
    .pair_b_enable        (pair_b_enable),
    .pair_b_vocal         (pair_b_vocal),
    .pair_b_mute          (pair_b_mute),
    .member_a             (member_a),
    .member_b             (member_b),
    .vocal_a              (vocal_a),
    .vocal_b              (vocal_b),
    .mute_a               (mute_a),
    .mute_b               (mute_b),
    .core_restart         (core_restart)
  );

  // apb registers
  apb_registers u_registers (
    .apb_clk              (apb_clk),
    .apb_rst_n            (apb_sync_rst_n),
    .fabric_rst_n         (fabric_rst_apb_n),
    .apb_paddr            (apb_paddr),
    .apb_psel             (apb_psel),
    .apb_penable          (apb_penable),
    .apb_pwrite           (apb_pwrite),
    .apb_pwdata           (apb_pwdata),
    .apb_prdata           (apb_prdata),
    .apb_pready           (apb_pready),
    .apb_pslverr          (apb_pslverr),
    .irq_error            (irq_error),
    .exchange_request     (exchange_request),
    .exchange_status      (exchange_status),
    .exchange_acknowledge (exchange_acknowledge),
    .exchange_pairing     (exchange_pairing),
    .exchange_ready       (exchange_ready)
  );

endmodule
