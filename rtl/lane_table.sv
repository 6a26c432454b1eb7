// Rotator entries of one lane, written on clk_trk and read on clk_rot
module lane_table #(
  parameter int LANES = 4,
  parameter int LANE  = 0
) (
  input  logic                     clk_trk_gated,
  input  logic                     rst_trk_n,
  input  logic                     lt_we,
  input  logic [$clog2(LANES)-1:0] lt_lane,
  input  logic [5-$clog2(LANES):0] lt_index,
  input  logic [34:0]              lt_data,
  input  logic [5-$clog2(LANES):0] offset_index,
  output logic [2:0]               offset,
  input  logic [5-$clog2(LANES):0] weight_index,
  output logic [7:0]               fraction,
  output logic [11:0]              cos,
  output logic [11:0]              sin
);

  localparam int ENTRIES = 64 / LANES;

  logic [34:0] entry [ENTRIES];
  logic        write;

  assign write = lt_we && (lt_lane == LANE[$clog2(LANES)-1:0]);

  always_ff @(posedge clk_trk_gated or negedge rst_trk_n) begin
    if (!rst_trk_n) begin
      for (int i = 0; i < ENTRIES; i++) begin
        entry[i] <= '0;
      end
    end else if (write) begin
      entry[lt_index] <= lt_data;
    end
  end

  // Offset for the read addresses, weights for the lane
  assign offset   = entry[offset_index][34:32];
  assign fraction = entry[weight_index][31:24];
  assign cos      = entry[weight_index][23:12];
  assign sin      = entry[weight_index][11:0];

endmodule
