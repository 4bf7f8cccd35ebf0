module channel_register #(
  parameter int CONTROL_WIDTH = 1,
  parameter int DATA_WIDTH = 1
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic [CONTROL_WIDTH-1:0] control_in,
  input  logic [DATA_WIDTH-1:0]    data_in,
  output logic [CONTROL_WIDTH-1:0] control_out,
  output logic [DATA_WIDTH-1:0]    data_out
);

  // valids and status bits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      control_out <= '0;
    end else begin
      control_out <= control_in;
    end
  end

  // payload, qualified by the control bits
  always_ff @(posedge clk) begin
    data_out <= data_in;
  end

endmodule
