package checker_pkg;

  // window buffer
  localparam int BUFFER_DEPTH = 64;
  localparam int ENTRY_BITS = $clog2(BUFFER_DEPTH);
  localparam int WINDOW_LIMIT = BUFFER_DEPTH / 2;
  localparam int SHORT_WINDOW_LIMIT = 8;
  localparam int WINDOW_TABLE_SIZE = 16;
  localparam int MAX_UNDECIDED = 8;
  localparam int SEQUENCE_BITS = 5;

  // store and load fields
  localparam int ADDRESS_BITS = 37;
  localparam int DATA_BITS = 64;
  localparam int MASK_BITS = 8;
  localparam int TAG_BITS = 8;
  localparam int CHECK_BITS = 8;

  // release queue
  localparam int RELEASE_QUEUE_DEPTH = 128;
  localparam int REQUEST_BITS = 128;

  // fields of an L2 request word
  localparam int REQUEST_DATA_LSB = 0;
  localparam int REQUEST_ADDRESS_LSB = 64;
  localparam int REQUEST_MASK_LSB = 101;
  localparam int REQUEST_TAG_LSB = 109;
  localparam int REQUEST_READ_BIT = 117;
  localparam int REQUEST_CORE_LSB = 118;

  // fingerprint
  localparam logic [31:0] CRC32C_POLYNOMIAL = 32'h1EDC6F41;
  localparam logic [31:0] CRC_INITIAL = 32'hFFFFFFFF;
  localparam int FOLD_BITS = MASK_BITS + ADDRESS_BITS + DATA_BITS;

  // partition sizes
  localparam int COUNT_BITS = ENTRY_BITS + 1;
  localparam int WINDOW_COUNT_BITS = $clog2(WINDOW_LIMIT + 1);
  localparam int SLOT_BITS = $clog2(WINDOW_TABLE_SIZE);
  localparam int LOW_ENTER_FREE = BUFFER_DEPTH / 2;
  localparam int LOW_EXIT_FREE = 3 * BUFFER_DEPTH / 4;
  localparam int READ_QUEUE_DEPTH = 4;
  localparam int CREDIT_BITS = $clog2(RELEASE_QUEUE_DEPTH + 1);
  localparam int PAYLOAD_BITS = DATA_BITS + MASK_BITS;

  // secded code over {mask, data}: every weight-3 column, then weight-5 columns
  function automatic logic [CHECK_BITS-1:0] secded_column(int index);
    int found;
    int ones;
    logic [CHECK_BITS-1:0] pattern;
    logic [CHECK_BITS-1:0] column;
    found = 0;
    column = '0;
    for (int weight = 3; weight <= 5; weight = weight + 2) begin
      for (int value = 0; value < 2 ** CHECK_BITS; value++) begin
        pattern = CHECK_BITS'(value);
        ones = 0;
        for (int position = 0; position < CHECK_BITS; position++) begin
          ones = ones + int'(pattern[position]);
        end
        if (ones == weight) begin
          if (found == index) begin
            column = pattern;
          end
          found = found + 1;
        end
      end
    end
    return column;
  endfunction

  // column of payload bit i at [i*CHECK_BITS +: CHECK_BITS]
  function automatic logic [PAYLOAD_BITS*CHECK_BITS-1:0] secded_columns();
    logic [PAYLOAD_BITS*CHECK_BITS-1:0] columns;
    for (int index = 0; index < PAYLOAD_BITS; index++) begin
      columns[index*CHECK_BITS +: CHECK_BITS] = secded_column(index);
    end
    return columns;
  endfunction

  localparam logic [PAYLOAD_BITS*CHECK_BITS-1:0] SECDED_COLUMNS = secded_columns();

endpackage
