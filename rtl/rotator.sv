// Lane-table entry (cos, sin, integer offset and fraction) of each smoothed block
module rotator #(
  parameter int LANES = 4
) (
  input  logic                     clk_trk_gated,
  input  logic                     rst_trk_n,
  input  logic                     restart,
  input  logic                     rotate,
  input  logic [5:0]               block,
  input  logic [15:0]              phi_s_high,
  input  logic signed [15:0]       tau_s,
  output logic                     lt_we,
  output logic [$clog2(LANES)-1:0] lt_lane,
  output logic [5-$clog2(LANES):0] lt_index,
  output logic [34:0]              lt_data,
  output logic                     track_done
);

  localparam int LANE_BITS = $clog2(LANES);

  logic [15:0]        alpha;
  logic signed [14:0] tau_clamped;
  logic [10:0]        delay;
  logic [5:0]         entry_block;
  logic [11:0]        cos;
  logic [11:0]        sin;

  // The angle removes the block's phase
  assign alpha = 16'd0 - phi_s_high;

  // Delay within -4 to 3 taps, split into offset and fraction
  always_comb begin
    if (tau_s < -16'sd16384) begin
      tau_clamped = -15'sd16384;
    end else if (tau_s > 16'sd16383) begin
      tau_clamped = 15'sd16383;
    end else begin
      tau_clamped = tau_s[14:0];
    end
  end

  cordic_rotate u_cordic (
    .clk_trk_gated (clk_trk_gated),
    .rst_trk_n     (rst_trk_n),
    .start         (rotate),
    .angle         (alpha),
    .cos           (cos),
    .sin           (sin),
    .valid         (lt_we)
  );

  always_ff @(posedge clk_trk_gated or negedge rst_trk_n) begin
    if (!rst_trk_n) begin
      delay <= '0;
      entry_block <= '0;
    end else if (rotate) begin
      delay <= {tau_clamped[14:12], tau_clamped[11:4]};
      entry_block <= block;
    end
  end

  assign lt_data = {delay, cos, sin};
  assign lt_lane = entry_block[LANE_BITS-1:0];
  assign lt_index = entry_block[5:LANE_BITS];

  // Block 0 is the last entry of the pass
  always_ff @(posedge clk_trk_gated or negedge rst_trk_n) begin
    if (!rst_trk_n) begin
      track_done <= 1'b0;
    end else if (restart) begin
      track_done <= 1'b0;
    end else if (lt_we && (entry_block == 6'd0)) begin
      track_done <= 1'b1;
    end
  end

endmodule
