module reset_synchronizer (
  input  logic clk,
  input  logic rst_n,
  output logic sync_rst_n
);

  logic first_stage;
  logic second_stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_stage <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage <= 1'b1;
      second_stage <= first_stage;
    end
  end

  assign sync_rst_n = second_stage;

endmodule
