// Vectoring CORDIC, phase of a feature in 2^-16 turn, one iteration per cycle
module cordic_vector (
  input  logic              clk_trk_gated,
  input  logic              rst_trk_n,
  input  logic              start,
  input  logic signed [15:0] i_in,
  input  logic signed [15:0] q_in,
  output logic [15:0]       theta
);

  localparam logic [3:0] ITERATIONS = 4'd14;

  logic signed [19:0] x;
  logic signed [19:0] y;
  logic [15:0]        z;
  logic [3:0]         iteration;
  logic signed [19:0] x_shifted;
  logic signed [19:0] y_shifted;
  logic [15:0]        step_angle;
  logic signed [19:0] i_wide;
  logic signed [19:0] q_wide;

  // atan(2^-i) in 2^-16 turn
  always_comb begin
    case (iteration)
      4'd0:    step_angle = 16'd8192;
      4'd1:    step_angle = 16'd4836;
      4'd2:    step_angle = 16'd2555;
      4'd3:    step_angle = 16'd1297;
      4'd4:    step_angle = 16'd651;
      4'd5:    step_angle = 16'd326;
      4'd6:    step_angle = 16'd163;
      4'd7:    step_angle = 16'd81;
      4'd8:    step_angle = 16'd41;
      4'd9:    step_angle = 16'd20;
      4'd10:   step_angle = 16'd10;
      4'd11:   step_angle = 16'd5;
      4'd12:   step_angle = 16'd3;
      default: step_angle = 16'd1;
    endcase
  end

  assign x_shifted = x >>> iteration;
  assign y_shifted = y >>> iteration;
  assign i_wide = 20'(i_in);
  assign q_wide = 20'(q_in);

  always_ff @(posedge clk_trk_gated or negedge rst_trk_n) begin
    if (!rst_trk_n) begin
      x <= '0;
      y <= '0;
      z <= '0;
      iteration <= ITERATIONS;
    end else if (start) begin
      // Left half-plane turns by half a turn first
      if (i_in < 0) begin
        x <= -i_wide;
        y <= -q_wide;
        z <= 16'h8000;
      end else begin
        x <= i_wide;
        y <= q_wide;
        z <= 16'h0000;
      end
      iteration <= 4'd0;
    end else if (iteration != ITERATIONS) begin
      if (y >= 0) begin
        x <= x + y_shifted;
        y <= y - x_shifted;
        z <= z + step_angle;
      end else begin
        x <= x - y_shifted;
        y <= y + x_shifted;
        z <= z - step_angle;
      end
      iteration <= iteration + 4'd1;
    end
  end

  assign theta = z;

endmodule
