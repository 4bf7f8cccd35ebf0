module secded_decoder
  import checker_pkg::*;
(
  input  logic [PAYLOAD_BITS-1:0] payload,
  input  logic [CHECK_BITS-1:0]   check,
  output logic [PAYLOAD_BITS-1:0] corrected
);

  logic [CHECK_BITS-1:0]   expected;
  logic [CHECK_BITS-1:0]   syndrome;
  logic [PAYLOAD_BITS-1:0] flip;

  secded_encoder u_encoder (
    .payload (payload),
    .check   (expected)
  );

  assign syndrome = expected ^ check;

  // single errors in a payload bit are flipped back; check bit and double errors pass unchanged
  always_comb begin
    for (int index = 0; index < PAYLOAD_BITS; index++) begin
      flip[index] = syndrome == SECDED_COLUMNS[index*CHECK_BITS +: CHECK_BITS];
    end
  end

  assign corrected = payload ^ flip;

endmodule
