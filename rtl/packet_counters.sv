// Check and output saturation counters of the packet, with the packet tag on clk_rot
module packet_counters #(
  parameter int LANES = 4
) (
  input  logic                 clk_rot,
  input  logic                 rst_rot_n,
  input  logic                 tag,
  input  logic [2*LANES-1:0]   lane_check_fail,
  input  logic                 tap_saturated,
  output logic                 packet_tag,
  output logic [15:0]          check_count,
  output logic [15:0]          out_sat
);

  localparam int FAIL_BITS = $clog2(2*LANES+1);

  // Check failures of this cycle
  logic [FAIL_BITS-1:0] fail_total;

  always_comb begin
    fail_total = '0;
    for (int n = 0; n < 2*LANES; n++) begin
      fail_total = fail_total + {{(FAIL_BITS-1){1'b0}}, lane_check_fail[n]};
    end
  end

  logic        saturated;
  logic [16:0] check_next;
  logic [16:0] sat_next;

  assign check_next = {1'b0, check_count} + 17'(fail_total);
  assign sat_next   = {1'b0, out_sat} + {16'd0, saturated};

  // These run on the free root: a new tag clears them outside COMBINE, and the
  // gated clock can stop on the edge after the last tap's queue write.
  always_ff @(posedge clk_rot or negedge rst_rot_n) begin
    if (!rst_rot_n) begin
      packet_tag  <= 1'b0;
      saturated   <= 1'b0;
      check_count <= '0;
      out_sat     <= '0;
    end else begin
      packet_tag <= tag;
      saturated  <= tap_saturated;
      if (tag != packet_tag) begin
        check_count <= '0;
        out_sat     <= '0;
      end else begin
        check_count <= check_next[16] ? 16'hFFFF : check_next[15:0];
        out_sat     <= sat_next[16] ? 16'hFFFF : sat_next[15:0];
      end
    end
  end

endmodule
