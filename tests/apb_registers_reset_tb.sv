`timescale 1ns/1ps

module apb_registers_reset_tb;

  localparam int DROPS = 6;

  // clocks and pins
  logic clk = 1'b0;
  logic apb_clk = 1'b0;
  always #0.4685 clk = ~clk;
  always #5.0 apb_clk = ~apb_clk;

  logic rst_n = 1'b0;
  logic apb_rst_pin_n = 1'b0;

  // the module's inputs, named as its ports
  logic        apb_rst_n;
  logic        fabric_rst_n;
  logic [11:0] apb_paddr = '0;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        irq_error;
  logic        exchange_request;
  logic [80:0] exchange_status;
  logic        exchange_acknowledge;
  logic [11:0] exchange_pairing;
  logic        exchange_ready;

  // reset synchronizers as the top has them
  logic fabric_sync_rst_n;

  reset_synchronizer u_fabric_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .sync_rst_n (fabric_sync_rst_n)
  );

  reset_synchronizer u_apb_reset (
    .clk        (apb_clk),
    .rst_n      (apb_rst_pin_n),
    .sync_rst_n (apb_rst_n)
  );

  reset_synchronizer u_fabric_reset_apb (
    .clk        (apb_clk),
    .rst_n      (rst_n),
    .sync_rst_n (fabric_rst_n)
  );


  // connected by name, so that the bench still builds when the pin input is dropped from the port list
  apb_registers dut (.*);

  // fabric side of the exchange, as pairing_control runs it
  logic        acknowledge;
  logic [2:0]  startup;
  logic        partition_enable;
  logic [31:0] count;
  logic        exchange_start;
  logic        exchange_done;

  synchronizer u_acknowledge_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (exchange_acknowledge),
    .q     (acknowledge)
  );

  assign exchange_start = startup == 3'd4 && !exchange_request && !acknowledge;
  assign exchange_done = exchange_request && acknowledge;

  always_ff @(posedge clk) begin
    if (!fabric_sync_rst_n) begin
      startup <= '0;
      exchange_request <= 1'b0;
      partition_enable <= 1'b0;
      count <= '0;
    end else begin
      if (startup != 3'd4) begin
        startup <= startup + 1'b1;
      end
      if (exchange_start) begin
        exchange_request <= 1'b1;
        count <= count + 1'b1;
      end else if (exchange_done) begin
        exchange_request <= 1'b0;
        partition_enable <= 1'b1;
      end
    end
  end

  // a count that grows at every exchange keeps the interrupt set enabled as well
  always_ff @(posedge clk) begin
    if (exchange_start) begin
      exchange_status <= {count, count, 10'h013, 4'b0110, 1'b0, 1'b0, partition_enable};
    end
  end

  // the enables may change only at an apb_clk edge
  realtime edge_ns = 0.0;
  bit      watching = 1'b0;
  int      changes = 0;
  int      responses = 0;
  int      drop = 0;
  real     offsets [DROPS] = '{0.02, 0.05, 2.5, 5.0, 9.95, 9.98};

  always @(posedge apb_clk) begin
    edge_ns = $realtime;
  end

  always @(dut.respond or dut.reload or dut.irq_set) begin
    if (watching) begin
      changes++;
      if ($realtime != edge_ns) begin
        $display("apb_registers_reset: FAIL, rst_n fell %0.2f ns after an apb_clk edge with respond 1, and respond, reload or irq_set changed %0.3f ns after that edge, at %0.3f ns, before the next edge",
                 offsets[drop], $realtime - edge_ns, $realtime);
        $fatal(1);
      end
    end
  end

  always @(posedge dut.respond) begin
    responses++;
  end

  task automatic wait_exchanges(input int wanted, input string when);
    int seen;
    seen = responses;
    repeat (60) @(posedge apb_clk);
    if (responses - seen < wanted) begin
      $display("apb_registers_reset: FAIL, %0d exchanges in 60 apb_clk cycles %s, expected at least %0d",
               responses - seen, when, wanted);
      $fatal(1);
    end
  endtask

  initial begin
    #31.3;
    apb_rst_pin_n = 1'b1;
    #7.7;
    rst_n = 1'b1;
    wait_exchanges(4, "after both resets");
    if (!dut.synced) begin
      $display("apb_registers_reset: FAIL, the APB side did not reload the pairing after both resets");
      $fatal(1);
    end
    watching = 1'b1;

    // rst_n falls while respond is 1, at several distances from the apb_clk edge
    for (drop = 0; drop < DROPS; drop++) begin
      do begin
        @(posedge apb_clk);
        #(offsets[drop]);
      end while (dut.respond !== 1'b1);
      rst_n = 1'b0;
      #(43.1 + 3.3 * drop);
      rst_n = 1'b1;
      wait_exchanges(2, $sformatf("after the fabric reset at %0.2f ns past an edge", offsets[drop]));
    end
    $display("apb_registers_reset: PASS, rst_n fell %0d times while respond was 1, from %0.2f to %0.2f ns after an apb_clk edge; respond, reload and irq_set changed %0d times, each at an apb_clk edge",
             DROPS, offsets[0], offsets[DROPS - 1], changes);
    $finish;
  end

  initial begin
    #20000.0;
    $display("apb_registers_reset: FAIL, watchdog at %0t", $time);
    $fatal(1);
  end

endmodule
