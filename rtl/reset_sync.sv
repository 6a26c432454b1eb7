// Reset synchronizer: asserts at once, releases after two clock edges
module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic clear_n;
  logic released;

  // Scan keeps both stages out of reset so that they can shift
  assign clear_n = rst_n_in | test_mode;

  sync_2ff u_sync (
    .clk   (clk),
    .rst_n (clear_n),
    .d     (1'b1),
    .q     (released)
  );

  assign rst_n_out = released | test_mode;

endmodule
