module secded_encoder
  import checker_pkg::*;
(
  input  logic [PAYLOAD_BITS-1:0] payload,
  output logic [CHECK_BITS-1:0]   check
);

  always_comb begin
    for (int row = 0; row < CHECK_BITS; row++) begin
      check[row] = 1'b0;
      for (int index = 0; index < PAYLOAD_BITS; index++) begin
        if (SECDED_COLUMNS[index*CHECK_BITS+row]) begin
          check[row] = check[row] ^ payload[index];
        end
      end
    end
  end

endmodule
