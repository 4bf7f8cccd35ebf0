diff --git a/rtl/checker_partition.sv b/rtl/checker_partition.sv
index 696a423..b02aa4b 100644
--- a/rtl/checker_partition.sv
+++ b/rtl/checker_partition.sv
@@ -120,6 +120,7 @@ module checker_partition
   logic [DATA_BITS-1:0]     drain_data;
   logic [MASK_BITS-1:0]     drain_mask;
   logic [CHECK_BITS-1:0]    drain_check;
+  logic [31:0]              register_crc;
   logic                     unused_inputs;
 
   // reset registered once at the pin; only the ready registers also see the port directly
@@ -198,6 +199,7 @@ module checker_partition
     .status_idle            (status_idle),
     .status_epoch           (status_epoch),
     .core_store_ready       (core_store_ready),
+    .core_regwrite_ready    (core_regwrite_ready),
     .core_window_closed     (core_window_closed),
     .core_window_short      (core_window_short),
     .core_decision_valid    (core_decision_valid),
@@ -274,6 +276,20 @@ module checker_partition
     .core_forward_mask     (core_forward_mask)
   );
 
+  register_fold u_register_fold (
+    .clk                 (clk),
+    .rst_n               (partition_rst_n),
+    .core_regwrite_valid (core_regwrite_valid),
+    .core_regwrite_ready (core_regwrite_ready),
+    .core_regwrite_index (core_regwrite_index),
+    .core_regwrite_data  (core_regwrite_data),
+    .core_regwrite_epoch (core_regwrite_epoch),
+    .epoch               (epoch),
+    .discard             (discard),
+    .window_close        (window_close),
+    .register_crc        (register_crc)
+  );
+
   fingerprint_unit u_fingerprint_unit (
     .clk                (clk),
     .rst_n              (partition_rst_n),
@@ -283,6 +299,7 @@ module checker_partition
     .close_valid        (window_close),
     .close_window       (open_window),
     .close_epoch        (epoch),
+    .register_crc       (register_crc),
     .fingerprint_valid  (fingerprint_valid),
     .fingerprint_crc    (fingerprint_crc),
     .fingerprint_window (fingerprint_window),
@@ -318,9 +335,7 @@ module checker_partition
     .release_request   (release_request)
   );
 
-  // register writes belong to the final revision
-  assign core_regwrite_ready = 1'b0;
-  assign unused_inputs = ^{core_regwrite_valid, core_regwrite_index, core_regwrite_data, core_regwrite_epoch, test_mode, scan_in};
+  assign unused_inputs = ^{test_mode, scan_in};
 
   // scan chains are stitched after synthesis
   assign scan_out = '0;
diff --git a/rtl/checker_pkg.sv b/rtl/checker_pkg.sv
index 1ae01e2..07dd8aa 100644
--- a/rtl/checker_pkg.sv
+++ b/rtl/checker_pkg.sv
@@ -15,6 +15,7 @@ package checker_pkg;
   localparam int MASK_BITS = 8;
   localparam int TAG_BITS = 8;
   localparam int CHECK_BITS = 8;
+  localparam int REGISTER_INDEX_BITS = 6;
 
   // release queue
   localparam int RELEASE_QUEUE_DEPTH = 128;
@@ -32,6 +33,8 @@ package checker_pkg;
   localparam logic [31:0] CRC32C_POLYNOMIAL = 32'h1EDC6F41;
   localparam logic [31:0] CRC_INITIAL = 32'hFFFFFFFF;
   localparam int FOLD_BITS = MASK_BITS + ADDRESS_BITS + DATA_BITS;
+  localparam logic [31:0] CRC32_POLYNOMIAL = 32'h04C11DB7;
+  localparam int REGISTER_FOLD_BITS = REGISTER_INDEX_BITS + DATA_BITS;
 
   // partition sizes
   localparam int COUNT_BITS = ENTRY_BITS + 1;
diff --git a/rtl/fingerprint_unit.sv b/rtl/fingerprint_unit.sv
index 15df8cf..92c7926 100644
--- a/rtl/fingerprint_unit.sv
+++ b/rtl/fingerprint_unit.sv
@@ -12,6 +12,9 @@ module fingerprint_unit
   input  logic [SEQUENCE_BITS-1:0] close_window,
   input  logic                     close_epoch,
 
+  // register fold, taken with the store crc
+  input  logic [31:0]              register_crc,
+
   // top port
   output logic                     fingerprint_valid,
   output logic [31:0]              fingerprint_crc,
@@ -142,7 +145,7 @@ module fingerprint_unit
     end else begin
       fingerprint_valid <= state_close;
       if (state_close) begin
-        fingerprint_crc <= crc_state;
+        fingerprint_crc <= crc_state ^ register_crc;
         fingerprint_window <= state_window;
         fingerprint_epoch <= state_epoch;
       end
diff --git a/rtl/register_fold.sv b/rtl/register_fold.sv
new file mode 100644
index 0000000..8629aa7
--- /dev/null
+++ b/rtl/register_fold.sv
@@ -0,0 +1,159 @@
+module register_fold
+  import checker_pkg::*;
+(
+  input  logic                           clk,
+  input  logic                           rst_n,
+
+  // core register-write port
+  input  logic                           core_regwrite_valid,
+  input  logic                           core_regwrite_ready,
+  input  logic [REGISTER_INDEX_BITS-1:0] core_regwrite_index,
+  input  logic [DATA_BITS-1:0]           core_regwrite_data,
+  input  logic                           core_regwrite_epoch,
+
+  // window control, in the store stream's first cycle
+  input  logic                           epoch,
+  input  logic                           discard,
+  input  logic                           window_close,
+
+  // fingerprint unit
+  output logic [31:0]                    register_crc
+);
+
+  // bit-serial crc-32, most significant bit first, used only to build the fold matrices
+  function automatic logic [31:0] crc_serial(logic [31:0] state, logic [REGISTER_FOLD_BITS-1:0] word);
+    logic [31:0] crc;
+    logic        feedback;
+    crc = state;
+    for (int position = REGISTER_FOLD_BITS - 1; position >= 0; position--) begin
+      feedback = crc[31] ^ word[position];
+      crc = {crc[30:0], 1'b0};
+      if (feedback) begin
+        crc = crc ^ CRC32_POLYNOMIAL;
+      end
+    end
+    return crc;
+  endfunction
+
+  // fold matrices, row r at [r*width +: width]
+  function automatic logic [32*REGISTER_FOLD_BITS-1:0] word_matrix();
+    logic [32*REGISTER_FOLD_BITS-1:0] matrix;
+    logic [31:0]                      column;
+    matrix = '0;
+    for (int position = 0; position < REGISTER_FOLD_BITS; position++) begin
+      column = crc_serial('0, REGISTER_FOLD_BITS'(1) << position);
+      for (int row = 0; row < 32; row++) begin
+        matrix[row*REGISTER_FOLD_BITS+position] = column[row];
+      end
+    end
+    return matrix;
+  endfunction
+
+  function automatic logic [32*32-1:0] state_matrix();
+    logic [32*32-1:0] matrix;
+    logic [31:0]      column;
+    matrix = '0;
+    for (int position = 0; position < 32; position++) begin
+      column = crc_serial(32'(1) << position, '0);
+      for (int row = 0; row < 32; row++) begin
+        matrix[row*32+position] = column[row];
+      end
+    end
+    return matrix;
+  endfunction
+
+  localparam logic [32*REGISTER_FOLD_BITS-1:0] WORD_MATRIX = word_matrix();
+  localparam logic [32*32-1:0]                 STATE_MATRIX = state_matrix();
+  localparam logic [31:0]                      INITIAL_FOLD = crc_serial(CRC_INITIAL, '0);
+
+  logic                           regwrite_transfer;
+  logic [REGISTER_INDEX_BITS-1:0] regwrite_index;
+  logic [DATA_BITS-1:0]           regwrite_data;
+  logic                           regwrite_epoch;
+  logic                           fold_valid;
+  logic [31:0]                    word_term;
+  logic [31:0]                    state_term;
+  logic                           input_fold;
+  logic                           input_end;
+  logic [31:0]                    input_term;
+  logic                           state_end;
+  logic                           state_empty;
+  logic                           fold_first;
+  logic [31:0]                    crc_state;
+
+  // input registers
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      regwrite_transfer <= 1'b0;
+    end else begin
+      regwrite_transfer <= core_regwrite_valid & core_regwrite_ready;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (core_regwrite_valid) begin
+      regwrite_index <= core_regwrite_index;
+      regwrite_data <= core_regwrite_data;
+      regwrite_epoch <= core_regwrite_epoch;
+    end
+  end
+
+  // epoch check against the current epoch rather than the one shown at the transfer. The two differ
+  // only in the cycle after a rollback, in which discard drops the write anyway.
+  assign fold_valid = regwrite_transfer & regwrite_epoch == epoch & ~discard;
+
+  // input stage: contribution of the register word
+  always_comb begin
+    for (int row = 0; row < 32; row++) begin
+      word_term[row] = ^({regwrite_index, regwrite_data} & WORD_MATRIX[row*REGISTER_FOLD_BITS +: REGISTER_FOLD_BITS]);
+    end
+  end
+
+  // a write taken with the window-ending transfer is older than it and joins the closing window
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      input_fold <= 1'b0;
+      input_end <= 1'b0;
+    end else begin
+      input_fold <= fold_valid;
+      input_end <= window_close | discard;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (fold_valid) begin
+      input_term <= word_term;
+    end
+  end
+
+  // state stage
+  always_comb begin
+    for (int row = 0; row < 32; row++) begin
+      state_term[row] = ^(crc_state & STATE_MATRIX[row*32 +: 32]);
+    end
+  end
+
+  // a window end reaches state_end in the cycle after its last write was folded, which is when the
+  // fingerprint unit takes the state. The state is cleared only then, so a window without writes gives 0.
+  assign fold_first = state_empty | state_end;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      crc_state <= '0;
+      state_empty <= 1'b1;
+      state_end <= 1'b0;
+    end else begin
+      if (input_fold) begin
+        crc_state <= (fold_first ? INITIAL_FOLD : state_term) ^ input_term;
+        state_empty <= 1'b0;
+      end else if (state_end) begin
+        crc_state <= '0;
+        state_empty <= 1'b1;
+      end
+      state_end <= input_end;
+    end
+  end
+
+  assign register_crc = crc_state;
+
+endmodule
diff --git a/rtl/window_control.sv b/rtl/window_control.sv
index 00ba624..fb9839a 100644
--- a/rtl/window_control.sv
+++ b/rtl/window_control.sv
@@ -57,6 +57,7 @@ module window_control
 
   // core ports
   output logic                         core_store_ready,
+  output logic                         core_regwrite_ready,
   output logic                         core_window_closed,
   output logic                         core_window_short,
   output logic                         core_decision_valid,
@@ -150,6 +151,7 @@ module window_control
   logic                    idle_next;
   logic                    low_next;
   logic                    ready_next;
+  logic                    regwrite_ready_next;
   logic                    ready_space;
   logic                    ready_table;
   logic                    ready_undecided;
@@ -457,6 +459,9 @@ module window_control
                     & (~pause_q | open_count_next != '0 | ~stop_point);
   assign read_allowed = ready_undecided & pause_gap;
 
+  // register writes stop only where stores stop for a pause, so their ready is high whenever the store port's is
+  assign regwrite_ready_next = ~pause_q | open_count_next != '0 | ~stop_point;
+
   // free entries with hysteresis
   assign free_entries = COUNT_BITS'(DEPTH) - used;
   assign low_next = status_low ? free_entries < COUNT_BITS'(LOW_EXIT_FREE) : free_entries < COUNT_BITS'(LOW_ENTER_FREE);
@@ -465,8 +470,10 @@ module window_control
   always_ff @(posedge clk) begin
     if (!port_rst_n || !rst_n) begin
       core_store_ready <= 1'b0;
+      core_regwrite_ready <= 1'b0;
     end else begin
       core_store_ready <= ready_next;
+      core_regwrite_ready <= regwrite_ready_next;
     end
   end
 
