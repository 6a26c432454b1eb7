// Scan shift testbench for the final netlist: every chain shifts a known pattern from X
`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int HCLK_CHAIN = 7;
  localparam int MARGIN = 64;
  localparam realtime PERIOD = 50.0;

  logic       clk_cir = 1'b0;
  logic       hclk = 1'b0;
  logic [7:0] scan_in = '0;
  wire  [7:0] scan_out;
  wire        res_valid, res_last, hreadyout, hresp, irq;
  wire [17:0] res_i, res_q;
  wire [31:0] hrdata;

  int lengths [CHAINS];
  int shifts [CHAINS];
  int errors [CHAINS];
  bit done [CHAINS];

  // Resets stay asserted on the pins: test_mode alone must hold every register released.
  sts_combiner dut (
    .clk_cir   (clk_cir),
    .rst_n     (1'b0),
    .test_mode (1'b1),
    .scan_en   (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out),
    .cir_valid (1'b0),
    .cir_first (1'b0),
    .cir_last  (1'b0),
    .cir_data  (24'd0),
    .res_valid (res_valid),
    .res_ready (1'b0),
    .res_last  (res_last),
    .res_i     (res_i),
    .res_q     (res_q),
    .hclk      (hclk),
    .hresetn   (1'b0),
    .hsel      (1'b0),
    .haddr     (8'd0),
    .htrans    (2'd0),
    .hwrite    (1'b0),
    .hsize     (3'd0),
    .hwdata    (32'd0),
    .hready    (1'b1),
    .hrdata    (hrdata),
    .hreadyout (hreadyout),
    .hresp     (hresp),
    .irq       (irq)
  );

  // Clocks at the scan rate, hclk out of phase with clk_cir
  always #(PERIOD / 2) clk_cir = ~clk_cir;

  initial begin
    #(PERIOD / 4);
    forever #(PERIOD / 2) hclk = ~hclk;
  end

  // Pattern for shift n: zeros to flush the X, a walking one, then 0101 and 0011
  function automatic logic pattern(int length, int n);
    int span = length + MARGIN;
    if (n < span) return 1'b0;
    if (n == span) return 1'b1;
    if (n < 2 * span) return 1'b0;
    if (n < 3 * span) return n[0];
    if (n < 4 * span) return n[1];
    return 1'b0;
  endfunction

  // Shift counters, one a chain
  for (genvar chain = 0; chain < CHAINS; chain++) begin : g_chain
    if (chain == HCLK_CHAIN) begin : g_hclk
      always @(posedge hclk) shifts[chain]++;
      always @(negedge hclk) step(chain);
    end else begin : g_cir
      always @(posedge clk_cir) shifts[chain]++;
      always @(negedge clk_cir) step(chain);
    end
  end

  // Check what left after exactly the chain length, then drive the next bit
  task automatic step(int chain);
    int length = lengths[chain];
    int n = shifts[chain];
    int total = 4 * (length + MARGIN) + length;
    logic expected;
    if (done[chain] || length == 0) return;
    if (n >= length) begin
      expected = pattern(length, n - length);
      if (scan_out[chain] !== expected) begin
        errors[chain]++;
        if (errors[chain] <= 4)
          $display("chain %0d shift %0d: scan_out %b, expected %b", chain, n, scan_out[chain], expected);
      end
    end
    if (n >= total) begin
      done[chain] = 1'b1;
      $display("chain %0d: %0d flops, %0d shifts, %0d errors", chain, length, n, errors[chain]);
    end
    scan_in[chain] = pattern(length, n);
  endtask

  function automatic bit all_done();
    foreach (done[chain]) if (!done[chain]) return 1'b0;
    return 1'b1;
  endfunction

  initial begin
    int chains;
    int failed;
    if (!$value$plusargs("scan_chains=%d", chains) || chains != CHAINS)
      $fatal(1, "scan_chains=%0d, expected %0d", chains, CHAINS);
    for (int chain = 0; chain < CHAINS; chain++)
      if (!$value$plusargs($sformatf("scan_length%0d=%%d", chain), lengths[chain]) || lengths[chain] < 1)
        $fatal(1, "no length for chain %0d", chain);

    while (!all_done()) #(PERIOD);
    failed = 0;
    foreach (errors[chain]) failed += errors[chain] != 0;
    if (failed) begin
      $error("%0d chains shifted wrong", failed);
      $display("SCAN FAIL");
    end else begin
      $display("SCAN PASS");
    end
    $finish;
  end

  initial begin
    #(PERIOD * 20000);
    $error("time-out with chains still shifting");
    $display("SCAN FAIL");
    $finish;
  end

endmodule
