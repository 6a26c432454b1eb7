// One combining lane captures the words of its banks, checks them, restores
// and interpolates the tap pair and rotates the result by the block's phase.
// Port 0 data is captured half a clk_rot cycle after its read and held one
// more cycle, so both words of a pair reach the check stage together. A word
// that was not read, or that fails its parity, block or tag check, counts as
// zero, and a failed check is reported for the check count.
module combiner_lane #(
  parameter int LANES = 4,
  parameter int LANE  = 0
) (
  input  logic                     clk_rot_gated,
  input  logic                     rst_rot_n,
  input  logic                     tag,
  input  logic [240/LANES-1:0]     p0_data,
  input  logic [240/LANES-1:0]     p1_data,
  input  logic                     near_read,
  input  logic                     far_read,
  input  logic [2-$clog2(LANES):0] capture_select,
  input  logic [5-$clog2(LANES):0] check_group,
  input  logic [7:0]               fraction,
  input  logic [11:0]              cos,
  input  logic [11:0]              sin,
  output logic [1:0]               check_fail,
  output logic signed [13:0]       z_i,
  output logic signed [13:0]       z_q
);

  localparam int LANE_BITS   = $clog2(LANES);
  localparam int SELECT_BITS = 3 - LANE_BITS;
  localparam int BANKS       = 8 / LANES;

  logic [29:0] p0_capture [BANKS];
  logic [29:0] p1_capture [BANKS];
  logic [29:0] far_word;
  logic        near_read_q;
  logic        far_read_q;
  logic        near_read_qq;
  logic        far_read_qq;

  // Capture registers next to the macro pins
  always_ff @(posedge clk_rot_gated or negedge rst_rot_n) begin
    if (!rst_rot_n) begin
      for (int m = 0; m < BANKS; m++) begin
        p0_capture[m] <= '0;
        p1_capture[m] <= '0;
      end
    end else begin
      for (int m = 0; m < BANKS; m++) begin
        p0_capture[m] <= p0_data[30*m +: 30];
        p1_capture[m] <= p1_data[30*m +: 30];
      end
    end
  end

  // Port 0 hold and read flags
  always_ff @(posedge clk_rot_gated or negedge rst_rot_n) begin
    if (!rst_rot_n) begin
      far_word     <= '0;
      near_read_q  <= 1'b0;
      far_read_q   <= 1'b0;
      near_read_qq <= 1'b0;
      far_read_qq  <= 1'b0;
    end else begin
      far_word     <= p0_capture[capture_select];
      near_read_q  <= near_read;
      far_read_q   <= far_read;
      near_read_qq <= near_read_q;
      far_read_qq  <= far_read_q;
    end
  end

  // Word checks
  logic [29:0] near_word;
  logic [5:0]  block;
  logic        near_pass;
  logic        far_pass;
  logic        near_good;
  logic        far_good;

  assign near_word = p1_capture[check_group[SELECT_BITS-1:0]];
  assign block     = {check_group, LANE_BITS'(LANE)};
  assign near_pass = !(^near_word) && (near_word[27:22] == block) && (near_word[28] == tag);
  assign far_pass  = !(^far_word) && (far_word[27:22] == block) && (far_word[28] == tag);
  assign near_good = near_read_qq && near_pass;
  assign far_good  = far_read_qq && far_pass;

  // Restore v = x << s
  logic signed [11:0] near_i;
  logic signed [11:0] near_q;
  logic signed [11:0] far_i;
  logic signed [11:0] far_q;

  function automatic logic signed [11:0] restore(logic [9:0] value, logic [1:0] shift, logic good);
    logic signed [11:0] wide;
    wide = {{2{value[9]}}, value};
    return good ? (wide <<< shift) : 12'sd0;
  endfunction

  assign near_i = restore(near_word[9:0], near_word[21:20], near_good);
  assign near_q = restore(near_word[19:10], near_word[21:20], near_good);
  assign far_i  = restore(far_word[9:0], far_word[21:20], far_good);
  assign far_q  = restore(far_word[19:10], far_word[21:20], far_good);

  logic signed [11:0] base_i;
  logic signed [11:0] base_q;
  logic signed [12:0] step_i;
  logic signed [12:0] step_q;

  always_ff @(posedge clk_rot_gated or negedge rst_rot_n) begin
    if (!rst_rot_n) begin
      base_i     <= '0;
      base_q     <= '0;
      step_i     <= '0;
      step_q     <= '0;
      check_fail <= '0;
    end else begin
      base_i     <= near_i;
      base_q     <= near_q;
      step_i     <= 13'(far_i) - 13'(near_i);
      step_q     <= 13'(far_q) - 13'(near_q);
      check_fail <= {far_read_qq && !far_pass, near_read_qq && !near_pass};
    end
  end

  // Interpolation by the fraction
  logic signed [21:0] scaled_i;
  logic signed [21:0] scaled_q;
  logic signed [11:0] y_i;
  logic signed [11:0] y_q;
  logic signed [11:0] cos_q;
  logic signed [11:0] sin_q;

  assign scaled_i = step_i * $signed({1'b0, fraction});
  assign scaled_q = step_q * $signed({1'b0, fraction});

  // The rotation weights are read with the fraction and wait here one cycle,
  // which keeps the table's read multiplexer out of the rotation stage.
  always_ff @(posedge clk_rot_gated or negedge rst_rot_n) begin
    if (!rst_rot_n) begin
      y_i   <= '0;
      y_q   <= '0;
      cos_q <= '0;
      sin_q <= '0;
    end else begin
      y_i   <= base_i + 12'(scaled_i >>> 8);
      y_q   <= base_q + 12'(scaled_q >>> 8);
      cos_q <= cos;
      sin_q <= sin;
    end
  end

  // Rotation by cos + j sin
  logic signed [23:0] i_cos;
  logic signed [23:0] q_sin;
  logic signed [23:0] i_sin;
  logic signed [23:0] q_cos;
  logic signed [24:0] rotated_i;
  logic signed [24:0] rotated_q;

  assign i_cos     = y_i * cos_q;
  assign q_sin     = y_q * sin_q;
  assign i_sin     = y_i * sin_q;
  assign q_cos     = y_q * cos_q;
  assign rotated_i = 25'(i_cos) - 25'(q_sin);
  assign rotated_q = 25'(i_sin) + 25'(q_cos);

  always_ff @(posedge clk_rot_gated or negedge rst_rot_n) begin
    if (!rst_rot_n) begin
      z_i <= '0;
      z_q <= '0;
    end else begin
      z_i <= 14'(rotated_i >>> 11);
      z_q <= 14'(rotated_q >>> 11);
    end
  end

endmodule
