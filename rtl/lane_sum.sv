// The lane sum adds the lanes' rotated taps each cycle and accumulates them
// over the groups of one output tap in 21 bits. At the tap's end the sum is
// saturated to 18 bits and written to the two-entry output queue, whose write
// count tells the clk_cir side what is waiting. The check and saturation
// counters run on the free clk_rot root so that a new packet tag clears them
// outside COMBINE.
module lane_sum #(
  parameter int LANES = 4
) (
  input  logic                 clk_rot_gated,
  input  logic                 clk_rot,
  input  logic                 rst_rot_n,
  input  logic                 tag,
  input  logic [14*LANES-1:0]  lane_z_i,
  input  logic [14*LANES-1:0]  lane_z_q,
  input  logic [2*LANES-1:0]   lane_check_fail,
  input  logic                 sum_first,
  input  logic                 sum_last,
  output logic [71:0]          queue_data,
  output logic [1:0]           queue_count,
  output logic [15:0]          check_count,
  output logic [15:0]          out_sat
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

  always_ff @(posedge clk_rot_gated or negedge rst_rot_n) begin
    if (!rst_rot_n) begin
      acc_i       <= '0;
      acc_q       <= '0;
      queue_data  <= '0;
      queue_count <= '0;
    end else begin
      acc_i <= sum_i;
      acc_q <= sum_q;
      if (sum_last) begin
        queue_data[36*queue_count[0] +: 36] <= {out_q, out_i};
        queue_count <= queue_count + 2'd1;
      end
    end
  end

  // Check failures of this cycle
  logic [$clog2(2*LANES+1)-1:0] fail_total;

  always_comb begin
    fail_total = '0;
    for (int n = 0; n < 2*LANES; n++) begin
      fail_total = fail_total + {{($clog2(2*LANES+1)-1){1'b0}}, lane_check_fail[n]};
    end
  end

  // Packet counters, cleared by a tag change
  logic        saturated;
  logic        counted_tag;
  logic [16:0] check_next;
  logic [16:0] sat_next;

  assign check_next = {1'b0, check_count} + 17'(fail_total);
  assign sat_next   = {1'b0, out_sat} + {16'd0, saturated};

  // The saturation mark sits on the free root too, because the gated clock
  // can stop on the edge after the last tap's queue write.
  always_ff @(posedge clk_rot or negedge rst_rot_n) begin
    if (!rst_rot_n) begin
      saturated   <= 1'b0;
      counted_tag <= 1'b0;
      check_count <= '0;
      out_sat     <= '0;
    end else begin
      saturated   <= sum_last && (high_i || low_i || high_q || low_q);
      counted_tag <= tag;
      if (tag != counted_tag) begin
        check_count <= '0;
        out_sat     <= '0;
      end else begin
        check_count <= check_next[16] ? 16'hFFFF : check_next[15:0];
        out_sat     <= sat_next[16] ? 16'hFFFF : sat_next[15:0];
      end
    end
  end

endmodule
