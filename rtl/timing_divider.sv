// Early-late timing error of a block, e_half in 2^-12 tap.
// The early magnitude is parked in the remainder register until the late
// feature arrives, then a restoring divider forms |m_l - m_e| * 2^11 / (m_l + m_e)
// one quotient bit per cycle. A marker bit shifts through the quotient register
// and stops the divider after twelve bits.
module timing_divider (
  input  logic              clk_trk_gated,
  input  logic              rst_trk_n,
  input  logic              capture_early,
  input  logic              start,
  input  logic [31:0]       feature,
  output logic signed [12:0] e_half
);

  logic signed [15:0] part_i;
  logic signed [15:0] part_q;
  logic [15:0]        size_i;
  logic [15:0]        size_q;
  logic [15:0]        larger;
  logic [15:0]        smaller;
  logic [15:0]        magnitude;
  logic signed [16:0] difference;
  logic [16:0]        total;
  logic [17:0]        remainder;
  logic [16:0]        divisor;
  logic [12:0]        quotient;
  logic               negative;
  logic signed [18:0] trial;

  // Magnitude estimate
  assign part_i = feature[15:0];
  assign part_q = feature[31:16];
  assign size_i = part_i[15] ? 16'(-part_i) : part_i;
  assign size_q = part_q[15] ? 16'(-part_q) : part_q;
  assign larger = (size_i > size_q) ? size_i : size_q;
  assign smaller = (size_i > size_q) ? size_q : size_i;
  assign magnitude = larger + (smaller >> 2) + (smaller >> 3);

  // Late minus early, late plus early
  assign difference = $signed({1'b0, magnitude}) - $signed({1'b0, remainder[15:0]});
  assign total = {1'b0, magnitude} + {1'b0, remainder[15:0]};

  assign trial = $signed({1'b0, remainder}) - $signed({2'b00, divisor});

  always_ff @(posedge clk_trk_gated or negedge rst_trk_n) begin
    if (!rst_trk_n) begin
      remainder <= '0;
      divisor <= 17'd1;
      quotient <= 13'h1000;
      negative <= 1'b0;
    end else if (start) begin
      remainder <= {1'b0, difference[16] ? 17'(-difference) : difference};
      // A divisor of one keeps the quotient at zero when both magnitudes are zero
      divisor <= (total == 17'd0) ? 17'd1 : total;
      quotient <= 13'h0001;
      negative <= difference[16];
    end else if (capture_early) begin
      remainder <= {2'b00, magnitude};
    end else if (!quotient[12]) begin
      if (!trial[18]) begin
        remainder <= {trial[16:0], 1'b0};
        quotient <= {quotient[11:0], 1'b1};
      end else begin
        remainder <= {remainder[16:0], 1'b0};
        quotient <= {quotient[11:0], 1'b0};
      end
    end
  end

  assign e_half = negative ? -$signed({1'b0, quotient[11:0]}) : $signed({1'b0, quotient[11:0]});

endmodule
