`timescale 1ns/1ps

module four_state_tb;

  localparam int CYCLES = 3000;
  localparam int FABRIC_RESET_AT = 1500;
  localparam int APB_RESET_AT = 2200;
  localparam int CONTROLS = 57;

  // clocks
  logic clk = 1'b0;
  logic apb_clk = 1'b0;
  always #0.4685 clk = ~clk;
  always #5.0 apb_clk = ~apb_clk;

  logic rst_n = 1'b0;
  logic apb_rst_n = 1'b0;

  // core pins
  logic [3:0]       store_valid = '0;
  logic [3:0]       store_ready;
  logic [3:0][36:0] store_address = '0;
  logic [3:0][63:0] store_data = '0;
  logic [3:0][7:0]  store_mask = '0;
  logic [3:0]       store_last = '0;
  logic [3:0]       store_epoch = '0;
  logic [3:0]       load_valid = '0;
  logic [3:0]       load_ready;
  logic [3:0][36:0] load_address = '0;
  logic [3:0]       forward_valid;
  logic [3:0]       forward_hit;
  logic [3:0]       forward_multiple;
  logic [3:0]       forward_open;
  logic [3:0][63:0] forward_data;
  logic [3:0][7:0]  forward_mask;
  logic [3:0]       read_valid = '0;
  logic [3:0]       read_ready;
  logic [3:0][36:0] read_address = '0;
  logic [3:0][7:0]  read_tag = '0;
  logic [3:0]       window_closed;
  logic [3:0]       window_short;
  logic [3:0]       decision_valid;
  logic [3:0]       decision_rollback;
  logic [3:0]       core_epoch;
  logic [3:0]       regwrite_ready;

  // l2 and apb pins
  logic [1:0]        l2_valid;
  logic [1:0]        l2_ready = '0;
  logic [1:0][127:0] l2_data;
  logic [11:0]       apb_paddr = '0;
  logic              apb_psel = 1'b0;
  logic              apb_penable = 1'b0;
  logic              apb_pwrite = 1'b0;
  logic [31:0]       apb_pwdata = '0;
  logic [31:0]       apb_prdata;
  logic              apb_pready;
  logic              apb_pslverr;
  logic              irq_error;
  logic [8:0]        scan_out;

`define CORE_PINS(N) \
    .core``N``_store_valid      (store_valid[N]), \
    .core``N``_store_ready      (store_ready[N]), \
    .core``N``_store_address    (store_address[N]), \
    .core``N``_store_data       (store_data[N]), \
    .core``N``_store_mask       (store_mask[N]), \
    .core``N``_store_last       (store_last[N]), \
    .core``N``_store_epoch      (store_epoch[N]), \
    .core``N``_load_valid       (load_valid[N]), \
    .core``N``_load_ready       (load_ready[N]), \
    .core``N``_load_address     (load_address[N]), \
    .core``N``_forward_valid    (forward_valid[N]), \
    .core``N``_forward_hit      (forward_hit[N]), \
    .core``N``_forward_multiple (forward_multiple[N]), \
    .core``N``_forward_open     (forward_open[N]), \
    .core``N``_forward_data     (forward_data[N]), \
    .core``N``_forward_mask     (forward_mask[N]), \
    .core``N``_read_valid       (read_valid[N]), \
    .core``N``_read_ready       (read_ready[N]), \
    .core``N``_read_address     (read_address[N]), \
    .core``N``_read_tag         (read_tag[N]), \
    .core``N``_window_closed    (window_closed[N]), \
    .core``N``_window_short     (window_short[N]), \
    .core``N``_decision_valid   (decision_valid[N]), \
    .core``N``_decision_rollback(decision_rollback[N]), \
    .core``N``_epoch            (core_epoch[N]), \
    .core``N``_regwrite_valid   (1'b0), \
    .core``N``_regwrite_ready   (regwrite_ready[N]), \
    .core``N``_regwrite_index   (6'd0), \
    .core``N``_regwrite_data    (64'd0), \
    .core``N``_regwrite_epoch   (1'b0),

  fingerprint_checker dut (
    .clk             (clk),
    .rst_n           (rst_n),
    `CORE_PINS(0)
    `CORE_PINS(1)
    `CORE_PINS(2)
    `CORE_PINS(3)
    .l2_write0_valid (l2_valid[0]),
    .l2_write0_ready (l2_ready[0]),
    .l2_write0_data  (l2_data[0]),
    .l2_write1_valid (l2_valid[1]),
    .l2_write1_ready (l2_ready[1]),
    .l2_write1_data  (l2_data[1]),
    .apb_clk         (apb_clk),
    .apb_rst_n       (apb_rst_n),
    .apb_paddr       (apb_paddr),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .irq_error       (irq_error),
    .scan_enable     (1'b0),
    .test_mode       (1'b0),
    .scan_in         (9'd0),
    .scan_out        (scan_out)
  );

`undef CORE_PINS

  // every one-bit output
  logic [CONTROLS-1:0] controls;
  assign controls = {store_ready, load_ready, forward_valid, forward_hit, forward_multiple, forward_open,
                     read_ready, window_closed, window_short, decision_valid, decision_rollback, core_epoch,
                     regwrite_ready, l2_valid, apb_pready, apb_pslverr, irq_error};

  function automatic string control_name(int index);
    string groups [13];
    groups = '{"store_ready", "load_ready", "forward_valid", "forward_hit", "forward_multiple", "forward_open",
               "read_ready", "window_closed", "window_short", "decision_valid", "decision_rollback", "epoch",
               "regwrite_ready"};
    if (index >= 5)
      return $sformatf("core%0d_%s", (index - 5) % 4, groups[12 - (index - 5) / 4]);
    case (index)
      4: return "l2_write1_valid";
      3: return "l2_write0_valid";
      2: return "apb_pready";
      1: return "apb_pslverr";
      default: return "irq_error";
    endcase
  endfunction

  // sampling
  bit checking = 1'b0;
  int unsigned samples = 0;
  int unsigned unknown_samples [CONTROLS];
  realtime first_unknown [CONTROLS];

  task automatic sample(string clock_name);
    samples++;
    for (int i = 0; i < CONTROLS; i++) begin
      if (controls[i] !== 1'b0 && controls[i] !== 1'b1) begin
        if (unknown_samples[i] == 0) begin
          first_unknown[i] = $realtime;
          $display("four_state: %s is %b at %0.3f ns (%s sample)", control_name(i), controls[i], $realtime,
                   clock_name);
        end
        unknown_samples[i]++;
      end
    end
  endtask

  always @(negedge clk)
    if (checking)
      sample("clk");

  always @(negedge apb_clk)
    if (checking)
      sample("apb_clk");

  // core traffic; partners of a pair present the same stores, except one store of core 3
  int cycle = 0;
  bit traffic = 1'b0;
  int unsigned stores [4];
  int unsigned index;

  function automatic logic [63:0] store_word(int core, int unsigned index);
    logic [63:0] word;
    word = {32'(core / 2 + 1) * 32'h9E37_79B9, 32'(index) * 32'h85EB_CA6B};
    if (core == 3 && index == 40)
      word[17] = ~word[17];
    return word;
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;
    l2_ready <= traffic ? 2'($urandom_range(3, 0) != 0 ? 2'b11 : 2'($urandom_range(3, 0))) : 2'b00;
    for (int core = 0; core < 4; core++) begin
      index = stores[core];
      if (store_valid[core] && store_ready[core])
        index++;
      stores[core] <= index;
      if (!traffic) begin
        store_valid[core] <= 1'b0;
        load_valid[core] <= 1'b0;
        read_valid[core] <= 1'b0;
      end else begin
        if (!store_valid[core] || store_ready[core]) begin
          store_valid[core] <= $urandom_range(9, 0) < 7;
          store_address[core] <= 37'({32'(core / 2), 4'(index % 16)});
          store_data[core] <= store_word(core, index);
          store_mask[core] <= index % 13 == 12 ? 8'h00 : 8'hFF >> (index % 3);
          store_last[core] <= index % 5 == 4;
          store_epoch[core] <= core_epoch[core];
        end
        if (!load_valid[core] || load_ready[core]) begin
          load_valid[core] <= $urandom_range(9, 0) < 3;
          load_address[core] <= 37'({32'(core / 2), 4'($urandom_range(15, 0))});
        end
        if (!read_valid[core] || read_ready[core]) begin
          read_valid[core] <= $urandom_range(19, 0) == 0;
          read_address[core] <= 37'({32'(core / 2), 4'($urandom_range(15, 0))});
          read_tag[core] <= 8'($urandom);
        end
      end
    end
  end

  // apb
  task automatic apb_access(logic write, logic [11:0] address, logic [31:0] data);
    @(posedge apb_clk);
    apb_psel <= 1'b1;
    apb_pwrite <= write;
    apb_paddr <= address;
    apb_pwdata <= data;
    @(posedge apb_clk);
    apb_penable <= 1'b1;
    do
      @(posedge apb_clk);
    while (apb_pready !== 1'b1);
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  task automatic apb_setup();
    // pair A cores 0 and 1, pair B cores 2 and 3, interrupt on
    apb_access(1'b1, 12'h000, 32'h0000_1D09);
    apb_access(1'b1, 12'h008, 32'h0000_0001);
    apb_access(1'b0, 12'h004, '0);
    // a refused write, which uses core 0 twice
    apb_access(1'b1, 12'h000, 32'h0000_0101);
    apb_access(1'b0, 12'h040, '0);
  endtask

  // run
  initial begin
    repeat (8) @(posedge apb_clk);
    checking = 1'b1;
    repeat (4) @(posedge apb_clk);
    apb_rst_n = 1'b1;
    repeat (3) @(posedge clk);
    rst_n = 1'b1;
    apb_setup();
    traffic = 1'b1;

    wait (cycle == FABRIC_RESET_AT);
    #0.2 rst_n = 1'b0;
    repeat (30) @(posedge clk);
    #0.2 rst_n = 1'b1;

    wait (cycle == APB_RESET_AT);
    #1.0 apb_rst_n = 1'b0;
    repeat (3) @(posedge apb_clk);
    #1.0 apb_rst_n = 1'b1;
    apb_setup();
    apb_access(1'b0, 12'h010, '0);
    apb_access(1'b0, 12'h014, '0);
    apb_access(1'b1, 12'h00C, 32'h0000_0001);

    wait (cycle == CYCLES);
    report_result();
  end

  task automatic report_result();
    int unknown = 0;
    for (int i = 0; i < CONTROLS; i++)
      if (unknown_samples[i] != 0) begin
        unknown++;
        $display("four_state: %s unknown in %0d samples, first at %0.3f ns", control_name(i), unknown_samples[i],
                 first_unknown[i]);
      end
    $display("four_state: stores accepted %0d %0d %0d %0d", stores[0], stores[1], stores[2], stores[3]);
    if (unknown == 0 && samples > 0)
      $display("four_state: PASS, %0d one-bit outputs known at every one of %0d samples over %0d clk cycles",
               CONTROLS, samples, cycle);
    else
      $display("four_state: FAIL, %0d of %0d one-bit outputs unknown after reset", unknown, CONTROLS);
    $finish;
  endtask

  // watchdog
  initial begin
    #20000;
    $display("four_state: FAIL, watchdog at %0t", $time);
    $finish;
  end

endmodule
