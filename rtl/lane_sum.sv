// The lane sum adds the lanes' rotated taps each cycle and accumulates them
// over the groups of one output tap in 21 bits. At the tap's end the sum is
// saturated to 18 bits and written to the output queue's tail entry, and a
// write toggle tells the clk_cir side that a tap is waiting there.
module lane_sum #(
  parameter int LANES = 4
) (
  input  logic                 clk_rot_gated,
  input  logic                 rst_rot_n,
  input  logic [14*LANES-1:0]  lane_z_i,
  input  logic [14*LANES-1:0]  lane_z_q,
  input  logic                 sum_first,
  input  logic                 sum_last,
  output logic [35:0]          queue_data,
  output logic                 queue_toggle,
  output logic                 tap_saturated
);

  // Lane total
  logic signed [20:0] total_i;
  logic signed [20:0] total_q;

  always_comb begin
    total_i = '0;
    total_q = '0;
    for (int j = 0; j < LANES; j++) begin
      total_i = total_i + 21'($signed(lane_z_i[14*j +: 14]));
      total_q = total_q + 21'($signed(lane_z_q[14*j +: 14]));
    end
  end

  // Accumulator and saturation
  logic signed [20:0] acc_i;
  logic signed [20:0] acc_q;
  logic signed [20:0] sum_i;
  logic signed [20:0] sum_q;
  logic               high_i;
  logic               low_i;
  logic               high_q;
  logic               low_q;
  logic [17:0]        out_i;
  logic [17:0]        out_q;

  assign sum_i  = (sum_first ? 21'sd0 : acc_i) + total_i;
  assign sum_q  = (sum_first ? 21'sd0 : acc_q) + total_q;
  assign high_i = !sum_i[20] && (sum_i[19:17] != 3'b000);
  assign low_i  = sum_i[20] && (sum_i[19:17] != 3'b111);
  assign high_q = !sum_q[20] && (sum_q[19:17] != 3'b000);
  assign low_q  = sum_q[20] && (sum_q[19:17] != 3'b111);
  assign out_i  = high_i ? 18'h1FFFF : (low_i ? 18'h20000 : sum_i[17:0]);
  assign out_q  = high_q ? 18'h1FFFF : (low_q ? 18'h20000 : sum_q[17:0]);

  assign tap_saturated = sum_last && (high_i || low_i || high_q || low_q);

  always_ff @(posedge clk_rot_gated or negedge rst_rot_n) begin
    if (!rst_rot_n) begin
      acc_i        <= '0;
      acc_q        <= '0;
      queue_data   <= '0;
      queue_toggle <= 1'b0;
    end else begin
      acc_i <= sum_i;
      acc_q <= sum_q;
      if (sum_last) begin
        queue_data   <= {out_q, out_i};
        queue_toggle <= !queue_toggle;
      end
    end
  end

endmodule
