module fingerprint_unit
  import checker_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,

  // store stream
  input  logic                     fold_valid,
  input  logic                     fold_first,
  input  logic [FOLD_BITS-1:0]     fold_word,
  input  logic                     close_valid,
  input  logic [SEQUENCE_BITS-1:0] close_window,
  input  logic                     close_epoch,

  // top port
  output logic                     fingerprint_valid,
  output logic [31:0]              fingerprint_crc,
  output logic [SEQUENCE_BITS-1:0] fingerprint_window,
  output logic                     fingerprint_epoch
);

  // bit-serial crc-32c, most significant bit first, used only to build the fold matrices
  function automatic logic [31:0] crc_serial(logic [31:0] state, logic [FOLD_BITS-1:0] word);
    logic [31:0] crc;
    logic        feedback;
    crc = state;
    for (int position = FOLD_BITS - 1; position >= 0; position--) begin
      feedback = crc[31] ^ word[position];
      crc = {crc[30:0], 1'b0};
      if (feedback) begin
        crc = crc ^ CRC32C_POLYNOMIAL;
      end
    end
    return crc;
  endfunction

  // fold matrices, row r at [r*width +: width]
  function automatic logic [32*FOLD_BITS-1:0] word_matrix();
    logic [32*FOLD_BITS-1:0] matrix;
    logic [31:0]             column;
    matrix = '0;
    for (int position = 0; position < FOLD_BITS; position++) begin
      column = crc_serial('0, FOLD_BITS'(1) << position);
      for (int row = 0; row < 32; row++) begin
        matrix[row*FOLD_BITS+position] = column[row];
      end
    end
    return matrix;
  endfunction

  function automatic logic [32*32-1:0] state_matrix();
    logic [32*32-1:0] matrix;
    logic [31:0]      column;
    matrix = '0;
    for (int position = 0; position < 32; position++) begin
      column = crc_serial(32'(1) << position, '0);
      for (int row = 0; row < 32; row++) begin
        matrix[row*32+position] = column[row];
      end
    end
    return matrix;
  endfunction

  localparam logic [32*FOLD_BITS-1:0] WORD_MATRIX = word_matrix();
  localparam logic [32*32-1:0]        STATE_MATRIX = state_matrix();
  localparam logic [31:0]                INITIAL_FOLD = crc_serial(CRC_INITIAL, '0);

  logic [31:0]              word_term;
  logic [31:0]              state_term;
  logic [31:0]              input_term;
  logic                     input_fold;
  logic                     input_first;
  logic                     input_close;
  logic [SEQUENCE_BITS-1:0] input_window;
  logic                     input_epoch;
  logic [31:0]              crc_state;
  logic                     state_close;
  logic [SEQUENCE_BITS-1:0] state_window;
  logic                     state_epoch;

  // input stage: contribution of the stored word
  always_comb begin
    for (int row = 0; row < 32; row++) begin
      word_term[row] = ^(fold_word & WORD_MATRIX[row*FOLD_BITS +: FOLD_BITS]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_fold <= 1'b0;
      input_close <= 1'b0;
    end else begin
      input_fold <= fold_valid;
      input_close <= close_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (fold_valid) begin
      input_term <= word_term;
      input_first <= fold_first;
    end
    if (close_valid) begin
      input_window <= close_window;
      input_epoch <= close_epoch;
    end
  end

  // state stage: a window starts from the folded initial value
  always_comb begin
    for (int row = 0; row < 32; row++) begin
      state_term[row] = ^(crc_state & STATE_MATRIX[row*32 +: 32]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      crc_state <= CRC_INITIAL;
      state_close <= 1'b0;
    end else begin
      if (input_fold) begin
        crc_state <= (input_first ? INITIAL_FOLD : state_term) ^ input_term;
      end
      state_close <= input_close;
    end
  end

  always_ff @(posedge clk) begin
    if (input_close) begin
      state_window <= input_window;
      state_epoch <= input_epoch;
    end
  end

  // fingerprint registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fingerprint_valid <= 1'b0;
      fingerprint_crc <= '0;
      fingerprint_window <= '0;
      fingerprint_epoch <= 1'b0;
    end else begin
      fingerprint_valid <= state_close;
      if (state_close) begin
        fingerprint_crc <= crc_state;
        fingerprint_window <= state_window;
        fingerprint_epoch <= state_epoch;
      end
    end
  end

endmodule
