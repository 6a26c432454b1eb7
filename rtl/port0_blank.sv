// Marks the second clk_cir cycle of each clk_rot cycle, so port 0 reads only once per read
module port0_blank (
  input  logic clk_rot_gated,
  input  logic clk_cir,
  input  logic rst_rot_n,
  input  logic rst_cir_n,
  output logic blank
);

  logic toggle;
  logic toggle_seen;

  always_ff @(posedge clk_rot_gated or negedge rst_rot_n) begin
    if (!rst_rot_n) begin
      toggle <= 1'b0;
    end else begin
      toggle <= !toggle;
    end
  end

  // A toggle not yet seen on clk_cir means the first half of the clk_rot cycle
  always_ff @(posedge clk_cir or negedge rst_cir_n) begin
    if (!rst_cir_n) begin
      toggle_seen <= 1'b0;
      blank       <= 1'b0;
    end else begin
      toggle_seen <= toggle;
      blank       <= (toggle != toggle_seen);
    end
  end

endmodule
