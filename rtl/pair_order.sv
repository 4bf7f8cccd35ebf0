module pair_order (
  input  logic       clk,
  input  logic       rst_n,

  input  logic [3:0] mute_a,
  input  logic [3:0] mute_b,
  input  logic [1:0] accepted_a,
  input  logic [1:0] accepted_b,

  input  logic [3:0] head_valid,
  input  logic [3:0] head_store,
  output logic [3:0] mute_pop,

  output logic       empty_a,
  output logic       empty_b
);

  localparam int COUNT_BITS = 10;

  logic [COUNT_BITS-1:0] count_a;
  logic [COUNT_BITS-1:0] count_b;
  logic [3:0]            store_head;
  logic                  pop_a;
  logic                  pop_b;

  // the mute copy leaves once the vocal copy is in l2
  assign store_head = head_valid & head_store;
  assign pop_a = (count_a != '0) && |(store_head & mute_a);
  assign pop_b = (count_b != '0) && |(store_head & mute_b);
  assign mute_pop = (mute_a & {4{pop_a}}) | (mute_b & {4{pop_b}});

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_a <= '0;
      count_b <= '0;
    end else begin
      count_a <= count_a + COUNT_BITS'(accepted_a[0]) + COUNT_BITS'(accepted_a[1]) - COUNT_BITS'(pop_a);
      count_b <= count_b + COUNT_BITS'(accepted_b[0]) + COUNT_BITS'(accepted_b[1]) - COUNT_BITS'(pop_b);
    end
  end

  assign empty_a = count_a == '0;
  assign empty_b = count_b == '0;

endmodule
