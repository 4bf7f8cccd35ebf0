module apb_registers (
  input  logic        apb_clk,
  input  logic        apb_rst_n,
  input  logic        fabric_rst_n,

  // apb3
  input  logic [11:0] apb_paddr,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        irq_error,

  // exchange with the fabric domain
  input  logic        exchange_request,
  input  logic [80:0] exchange_status,
  output logic        exchange_acknowledge,
  output logic [11:0] exchange_pairing,
  output logic        exchange_ready
);

  localparam logic [11:0] PAIRING_ADDRESS = 12'h000;
  localparam logic [11:0] STATUS_ADDRESS = 12'h004;
  localparam logic [11:0] IRQ_ENABLE_ADDRESS = 12'h008;
  localparam logic [11:0] IRQ_STATUS_ADDRESS = 12'h00C;
  localparam logic [11:0] MISMATCH_A_ADDRESS = 12'h010;
  localparam logic [11:0] MISMATCH_B_ADDRESS = 12'h014;

  logic        crossing_rst_n;
  logic [2:0]  fence;
  logic        request;
  logic        respond;
  logic        status_valid;
  logic        reload;
  logic        setup;
  logic        access;
  logic        pairing_write;
  logic        pairing_legal;
  logic        refused;
  logic [31:0] read_value;
  logic        pending;
  logic        irq_set;
  logic        irq_clear;
  logic        unused_write_data;

  logic [9:0]  pairing;
  logic        write_sequence;
  logic        synced;
  logic        early_write;
  logic        seen_sequence;
  logic        change_pending;
  logic [3:0]  paired;
  logic [31:0] mismatch_count_a;
  logic [31:0] mismatch_count_b;
  logic        irq_enable;
  logic        irq_status;

  // the pairing, the exchange and the copies of the fabric status are cleared only when both domains are
  // in reset, because after an apb reset alone the fabric keeps its pairing and this side reloads it.
  assign crossing_rst_n = apb_rst_n || fabric_rst_n;

  // the request is cleared with the crossing flops it enables, not by the fabric's reset pin: a pin edge
  // near an apb_clk edge would load part of the status word. the fabric reset drops the request instead.
  synchronizer u_request_sync (
    .clk   (apb_clk),
    .rst_n (crossing_rst_n),
    .d     (exchange_request),
    .q     (request)
  );

  // exchange fence after a fabric reset
  // the fabric's request is low from the reset on, so three edges after this side has seen the reset the
  // synchronizer is empty and an acknowledge given to a request from before the reset has fallen. the
  // fabric raises its first request only then, so that no stale acknowledge can answer it.
  always_ff @(posedge apb_clk or negedge fabric_rst_n) begin
    if (!fabric_rst_n) begin
      fence <= '0;
    end else begin
      fence <= {fence[1:0], 1'b1};
    end
  end

  assign exchange_ready = fence[2];

  assign respond = request && !exchange_acknowledge;
  assign status_valid = exchange_status[0];
  assign reload = respond && status_valid && !synced;

  always_ff @(posedge apb_clk) begin
    if (!crossing_rst_n) begin
      exchange_acknowledge <= 1'b0;
      exchange_pairing <= '0;
      seen_sequence <= 1'b0;
      change_pending <= 1'b0;
      paired <= '0;
      mismatch_count_a <= '0;
      mismatch_count_b <= '0;
    end else begin
      if (respond) begin
        exchange_acknowledge <= 1'b1;
        exchange_pairing <= {synced, write_sequence, pairing};
      end else if (!request) begin
        exchange_acknowledge <= 1'b0;
      end
      if (respond && status_valid) begin
        seen_sequence <= exchange_status[1];
        change_pending <= exchange_status[2];
        paired <= exchange_status[6:3];
        mismatch_count_a <= exchange_status[48:17];
        mismatch_count_b <= exchange_status[80:49];
      end

      // the first exchange after a fabric reset carries no status, but the fabric's counts restart from 0
      if (respond && !status_valid) begin
        mismatch_count_a <= '0;
        mismatch_count_b <= '0;
      end
    end
  end

  // apb access
  // read data and the error response are registered in the setup phase and in waiting access cycles, so
  // no path runs from an apb input to an apb output. ready follows the reset by one cycle, which lets a
  // transfer that waited through the reset sample its data first.
  always_ff @(posedge apb_clk) begin
    if (!apb_rst_n) begin
      apb_pready <= 1'b0;
    end else begin
      apb_pready <= 1'b1;
    end
  end

  assign setup = apb_psel && !(apb_penable && apb_pready) && apb_rst_n;
  assign access = apb_psel && apb_penable && apb_pready;
  assign pairing_write = access && apb_pwrite && apb_paddr == PAIRING_ADDRESS && !refused;
  assign unused_write_data = ^{apb_pwdata[31:13], apb_pwdata[7:5]};

  // refused: a core used twice, a core paired with itself, a change pending
  always_comb begin
    logic       a_enable;
    logic       b_enable;
    logic [1:0] a_vocal;
    logic [1:0] a_mute;
    logic [1:0] b_vocal;
    logic [1:0] b_mute;
    a_enable = apb_pwdata[0];
    a_vocal = apb_pwdata[2:1];
    a_mute = apb_pwdata[4:3];
    b_enable = apb_pwdata[8];
    b_vocal = apb_pwdata[10:9];
    b_mute = apb_pwdata[12:11];
    pairing_legal = !pending;
    if (a_enable && a_vocal == a_mute) begin
      pairing_legal = 1'b0;
    end
    if (b_enable && b_vocal == b_mute) begin
      pairing_legal = 1'b0;
    end
    if (a_enable && b_enable && (a_vocal == b_vocal || a_vocal == b_mute)) begin
      pairing_legal = 1'b0;
    end
    if (a_enable && b_enable && (a_mute == b_vocal || a_mute == b_mute)) begin
      pairing_legal = 1'b0;
    end
  end

  always_ff @(posedge apb_clk) begin
    if (!apb_rst_n) begin
      refused <= 1'b0;
      apb_prdata <= '0;
    end else if (setup) begin
      refused <= apb_pwrite && apb_paddr == PAIRING_ADDRESS && !pairing_legal;
      apb_prdata <= apb_pwrite ? '0 : read_value;
    end else if (access) begin
      refused <= 1'b0;
      apb_prdata <= '0;
    end
  end

  assign apb_pslverr = refused;

  // pairing register
  // after an apb reset the first status from the fabric brings back its pairing, unless software has
  // written one since, which is then sent as a new write.
  always_ff @(posedge apb_clk) begin
    if (!crossing_rst_n) begin
      pairing <= '0;
      write_sequence <= 1'b0;
    end else if (pairing_write) begin
      pairing <= {apb_pwdata[12:8], apb_pwdata[4:0]};
      if (synced) begin
        write_sequence <= !write_sequence;
      end else if (reload) begin
        write_sequence <= !exchange_status[1];
      end
    end else if (reload) begin
      if (early_write) begin
        write_sequence <= !exchange_status[1];
      end else begin
        pairing <= exchange_status[16:7];
        write_sequence <= exchange_status[1];
      end
    end
  end

  always_ff @(posedge apb_clk) begin
    if (!apb_rst_n) begin
      synced <= 1'b0;
      early_write <= 1'b0;
    end else if (!synced) begin
      if (reload) begin
        synced <= 1'b1;
      end
      if (pairing_write) begin
        early_write <= 1'b1;
      end
    end
  end

  assign pending = synced ? (change_pending || write_sequence != seen_sequence) : (change_pending || early_write);

  // interrupt
  // a count that grows sets the status. the first value after an apb reset and a cleared count do not.
  assign irq_set = respond && status_valid && synced
                && (exchange_status[48:17] > mismatch_count_a || exchange_status[80:49] > mismatch_count_b);
  assign irq_clear = access && apb_pwrite && apb_paddr == IRQ_STATUS_ADDRESS && apb_pwdata[0];

  always_ff @(posedge apb_clk) begin
    if (!apb_rst_n) begin
      irq_enable <= 1'b0;
      irq_status <= 1'b0;
    end else begin
      if (access && apb_pwrite && apb_paddr == IRQ_ENABLE_ADDRESS) begin
        irq_enable <= apb_pwdata[0];
      end
      if (irq_set) begin
        irq_status <= 1'b1;
      end else if (irq_clear) begin
        irq_status <= 1'b0;
      end
    end
  end

  assign irq_error = irq_status && irq_enable;

  // read data
  always_comb begin
    case (apb_paddr)
      PAIRING_ADDRESS: read_value = {19'b0, pairing[9:5], 3'b000, pairing[4:0]};
      STATUS_ADDRESS: read_value = {27'b0, paired, pending};
      IRQ_ENABLE_ADDRESS: read_value = {31'b0, irq_enable};
      IRQ_STATUS_ADDRESS: read_value = {31'b0, irq_status};
      MISMATCH_A_ADDRESS: read_value = mismatch_count_a;
      MISMATCH_B_ADDRESS: read_value = mismatch_count_b;
      default: read_value = '0;
    endcase
  end

endmodule
