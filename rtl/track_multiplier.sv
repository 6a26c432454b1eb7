// 27 x 17 signed multiplier of the tracker, operands registered
module track_multiplier (
  input  logic               clk_trk_gated,
  input  logic               rst_trk_n,
  input  logic signed [26:0] a,
  input  logic signed [16:0] b,
  output logic signed [26:0] operand_a,
  output logic signed [43:0] product
);

  logic signed [16:0] operand_b;

  always_ff @(posedge clk_trk_gated or negedge rst_trk_n) begin
    if (!rst_trk_n) begin
      operand_a <= '0;
      operand_b <= '0;
    end else begin
      operand_a <= a;
      operand_b <= b;
    end
  end

  assign product = operand_a * operand_b;

endmodule
