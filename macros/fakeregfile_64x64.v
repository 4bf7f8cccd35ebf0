// simulation model of the kit's 64x64 two-port register file, with the
// pins of its LEF view; the kit's own model has other ports
module fakeregfile_64x64 (
  input  wire        rclk,
  input  wire        ren_in,
  input  wire [5:0]  raddr_in,
  output reg  [63:0] rdata_out,
  input  wire        wclk,
  input  wire        wen_in,
  input  wire [5:0]  waddr_in,
  input  wire [63:0] wdata_in,
  input  wire [63:0] wmask_in
);

  reg [63:0] memory [0:63];

  // write with a bit mask
  always @(posedge wclk) begin
    if (wen_in)
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
  end

  // a read of the word written on the same edge returns unknown data
  always @(posedge rclk) begin
    if (ren_in) begin
      if (wen_in && waddr_in == raddr_in)
        rdata_out <= 64'bx;
      else
        rdata_out <= memory[raddr_in];
    end
  end

endmodule
