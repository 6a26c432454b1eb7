// Rotation CORDIC giving cos and sin (Q1.11) of a 16-bit angle every four cycles.
// The load cycle folds the angle into the right half-plane and runs iterations
// 0 to 2, whose x and y still follow from the constant start vector. Three
// more cycles run three iterations each. Iterations 12 and 13 sit between the
// registers and the outputs, which are valid in the cycle after the last one.
module cordic_rotate (
  input  logic        clk_trk_gated,
  input  logic        rst_trk_n,
  input  logic        start,
  input  logic [15:0] angle,
  output logic [11:0] cos,
  output logic [11:0] sin,
  output logic        valid
);

  // 9949 is 2^14 over the CORDIC gain
  localparam logic signed [15:0] X_START = 16'sd9949;

  // The model holds x and y in 18 bits and z in 17. Over every angle x and y
  // stay within 16,388 and z within 16,384 in size, so 16 and 15 bits are exact.
  logic signed [15:0] x;
  logic signed [15:0] y;
  logic signed [14:0] z;
  logic               flip;
  logic [1:0]         stage;

  function automatic logic [13:0] step_angle(input int iteration);
    case (iteration)
      0:       step_angle = 14'd8192;
      1:       step_angle = 14'd4836;
      2:       step_angle = 14'd2555;
      3:       step_angle = 14'd1297;
      4:       step_angle = 14'd651;
      5:       step_angle = 14'd326;
      6:       step_angle = 14'd163;
      7:       step_angle = 14'd81;
      8:       step_angle = 14'd41;
      9:       step_angle = 14'd20;
      10:      step_angle = 14'd10;
      11:      step_angle = 14'd5;
      12:      step_angle = 14'd3;
      default: step_angle = 14'd1;
    endcase
  endfunction

  // Fold and iterations 0 to 2
  logic               fold;
  logic signed [15:0] x_load;
  logic signed [15:0] y_load;
  logic signed [14:0] z_load;

  assign fold = angle[15] ^ angle[14];

  always_comb begin
    logic signed [15:0] x_shifted;
    logic signed [15:0] y_shifted;
    x_load = X_START;
    y_load = 16'sd0;
    z_load = 15'(signed'({angle[15] ^ fold, angle[14:0]}));
    for (int i = 0; i < 3; i++) begin
      x_shifted = x_load >>> i;
      y_shifted = y_load >>> i;
      if (!z_load[14]) begin
        x_load = x_load - y_shifted;
        y_load = y_load + x_shifted;
        z_load = z_load - 15'(step_angle(i));
      end else begin
        x_load = x_load + y_shifted;
        y_load = y_load - x_shifted;
        z_load = z_load + 15'(step_angle(i));
      end
    end
  end

  // Iterations 3 to 11, three a cycle
  logic signed [15:0] x_next;
  logic signed [15:0] y_next;
  logic signed [14:0] z_next;

  always_comb begin
    logic signed [15:0] x_shifted;
    logic signed [15:0] y_shifted;
    logic [13:0]        turn;
    x_next = x;
    y_next = y;
    z_next = z;
    for (int k = 0; k < 3; k++) begin
      case (stage)
        2'd1: begin
          x_shifted = x_next >>> (3 + k);
          y_shifted = y_next >>> (3 + k);
          turn = step_angle(3 + k);
        end
        2'd2: begin
          x_shifted = x_next >>> (6 + k);
          y_shifted = y_next >>> (6 + k);
          turn = step_angle(6 + k);
        end
        default: begin
          x_shifted = x_next >>> (9 + k);
          y_shifted = y_next >>> (9 + k);
          turn = step_angle(9 + k);
        end
      endcase
      if (!z_next[14]) begin
        x_next = x_next - y_shifted;
        y_next = y_next + x_shifted;
        z_next = z_next - 15'(turn);
      end else begin
        x_next = x_next + y_shifted;
        y_next = y_next - x_shifted;
        z_next = z_next + 15'(turn);
      end
    end
  end

  always_ff @(posedge clk_trk_gated or negedge rst_trk_n) begin
    if (!rst_trk_n) begin
      x <= '0;
      y <= '0;
      z <= '0;
      flip <= 1'b0;
      stage <= '0;
      valid <= 1'b0;
    end else begin
      if (start) begin
        x <= x_load;
        y <= y_load;
        z <= z_load;
        flip <= fold;
        stage <= 2'd1;
      end else if (stage != 2'd0) begin
        x <= x_next;
        y <= y_next;
        z <= z_next;
        stage <= stage + 2'd1;
      end
      valid <= stage == 2'd3;
    end
  end

  // Iterations 12 and 13, then undo the fold, round to Q1.11 and saturate
  logic signed [15:0] x_last;
  logic signed [15:0] y_last;
  logic signed [15:0] x_out;
  logic signed [15:0] y_out;
  logic signed [12:0] cos_wide;
  logic signed [12:0] sin_wide;

  always_comb begin
    logic signed [15:0] x_shifted;
    logic signed [15:0] y_shifted;
    logic signed [14:0] z_last;
    x_last = x;
    y_last = y;
    z_last = z;
    for (int i = 12; i < 14; i++) begin
      x_shifted = x_last >>> i;
      y_shifted = y_last >>> i;
      if (!z_last[14]) begin
        x_last = x_last - y_shifted;
        y_last = y_last + x_shifted;
        z_last = z_last - 15'(step_angle(i));
      end else begin
        x_last = x_last + y_shifted;
        y_last = y_last - x_shifted;
        z_last = z_last + 15'(step_angle(i));
      end
    end
  end

  assign x_out = flip ? -x_last : x_last;
  assign y_out = flip ? -y_last : y_last;
  assign cos_wide = 13'((x_out + 16'sd4) >>> 3);
  assign sin_wide = 13'((y_out + 16'sd4) >>> 3);
  assign cos = (cos_wide[12:11] == {2{cos_wide[12]}}) ? cos_wide[11:0] : {cos_wide[12], {11{!cos_wide[12]}}};
  assign sin = (sin_wide[12:11] == {2{sin_wide[12]}}) ? sin_wide[11:0] : {sin_wide[12], {11{!sin_wide[12]}}};

endmodule
