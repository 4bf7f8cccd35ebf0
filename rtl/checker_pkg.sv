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

endpackage
