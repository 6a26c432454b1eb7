// Clock roots and reset synchronizers of the block. Two flip-flops on clk_cir divide it
// by 2 and by 4, and both rise on the same clk_cir edge. Every root passes one mux of the
// same cell, and in scan the divided roots take clk_cir through a delay cell instead.
// Each domain gets its own reset synchronizer, and test_mode holds all of them released.
module clock_reset (
  input  logic clk_cir,
  input  logic hclk,
  input  logic rst_n,
  input  logic hresetn,
  input  logic test_mode,
  output logic clk_cir_root,
  output logic clk_rot_root,
  output logic clk_trk_root,
  output logic rst_cir_n,
  output logic rst_rot_n,
  output logic rst_trk_n,
  output logic rst_handshake_n,
  output logic hrst_n,
  output logic hrst_core_n
);

  logic rot_div_q;
  logic trk_div_q;
  logic rot_bypass;
  logic trk_bypass;
  logic host_cir_n;

  // Divider
  always_ff @(posedge clk_cir or negedge rst_cir_n) begin
    if (!rst_cir_n) begin
      rot_div_q <= 1'b0;
      trk_div_q <= 1'b0;
    end else begin
      rot_div_q <= ~rot_div_q;
      if (!rot_div_q) begin
        trk_div_q <= ~trk_div_q;
      end
    end
  end

  // Root muxes
  clock_mux u_mux_cir (
    .clk0    (clk_cir),
    .clk1    (clk_cir),
    .select  (test_mode),
    .clk_out (clk_cir_root)
  );

  clock_delay u_delay_rot (
    .clk_in  (clk_cir),
    .clk_out (rot_bypass)
  );

  clock_mux u_mux_rot (
    .clk0    (rot_div_q),
    .clk1    (rot_bypass),
    .select  (test_mode),
    .clk_out (clk_rot_root)
  );

  clock_delay u_delay_trk (
    .clk_in  (clk_cir),
    .clk_out (trk_bypass)
  );

  clock_mux u_mux_trk (
    .clk0    (trk_div_q),
    .clk1    (trk_bypass),
    .select  (test_mode),
    .clk_out (clk_trk_root)
  );

  // Core resets
  reset_sync u_rst_cir (
    .clk       (clk_cir_root),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (rst_cir_n)
  );

  // The divided domains see no edge until the divider leaves reset
  reset_sync u_rst_rot (
    .clk       (clk_rot_root),
    .rst_n_in  (rst_cir_n),
    .test_mode (test_mode),
    .rst_n_out (rst_rot_n)
  );

  reset_sync u_rst_trk (
    .clk       (clk_trk_root),
    .rst_n_in  (rst_cir_n),
    .test_mode (test_mode),
    .rst_n_out (rst_trk_n)
  );

  // Handshake core ends
  reset_sync u_rst_cir_host (
    .clk       (clk_cir_root),
    .rst_n_in  (hresetn),
    .test_mode (test_mode),
    .rst_n_out (host_cir_n)
  );

  assign rst_handshake_n = rst_cir_n & host_cir_n;

  // Bus domain
  reset_sync u_rst_hclk (
    .clk       (hclk),
    .rst_n_in  (hresetn),
    .test_mode (test_mode),
    .rst_n_out (hrst_n)
  );

  reset_sync u_rst_hclk_core (
    .clk       (hclk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (hrst_core_n)
  );

endmodule
