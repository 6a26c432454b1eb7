// Four-state reset testbench: after both resets no control output may be X or Z
`timescale 1ns / 1ps

module reset_xcheck_tb;

  localparam realtime CIR_PERIOD = 12.0192;
  localparam realtime HCLK_PERIOD = 26.0417;
  localparam realtime RESETS_ASSERTED = 300.0;
  localparam realtime RST_N_LENGTH = 100.0;
  localparam int HRESETN_CYCLES = 2;
  localparam int CIR_CYCLES_AFTER = 400;
  localparam int HCLK_CYCLES_AFTER = 160;
  localparam logic [7:0] REGISTERS [13] = '{8'h00, 8'h04, 8'h08, 8'h0C, 8'h10, 8'h14, 8'h18,
                                            8'h20, 8'h24, 8'h28, 8'h2C, 8'h30, 8'h34};

  logic        clk_cir = 1'b0;
  logic        hclk = 1'b0;
  logic        rst_n = 1'b1;
  logic        hresetn = 1'b1;
  logic        hsel = 1'b0;
  logic [7:0]  haddr = '0;
  logic [1:0]  htrans = '0;
  wire  [7:0]  scan_out;
  wire         res_valid, res_last, hreadyout, hresp, irq;
  wire  [17:0] res_i, res_q;
  wire  [31:0] hrdata;

  bit checking = 1'b0;
  bit read_phase = 1'b0;
  int cir_checked = 0;
  int hclk_checked = 0;
  int reads_checked = 0;
  int errors = 0;

  sts_combiner dut (
    .clk_cir   (clk_cir),
    .rst_n     (rst_n),
    .test_mode (1'b0),
    .scan_en   (1'b0),
    .scan_in   (8'd0),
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
    .hresetn   (hresetn),
    .hsel      (hsel),
    .haddr     (haddr),
    .htrans    (htrans),
    .hwrite    (1'b0),
    .hsize     (3'd2),
    .hwdata    (32'd0),
    .hready    (1'b1),
    .hrdata    (hrdata),
    .hreadyout (hreadyout),
    .hresp     (hresp),
    .irq       (irq)
  );

  always #(CIR_PERIOD / 2) clk_cir = ~clk_cir;

  initial begin
    #(HCLK_PERIOD / 3);
    forever #(HCLK_PERIOD / 2) hclk = ~hclk;
  end

  function automatic void report(string what, string value);
    errors++;
    if (errors <= 8) $display("%0.1f ns: %s is %s", $realtime, what, value);
  endfunction

  // Stream side, sampled mid-cycle
  always @(negedge clk_cir) if (checking) begin
    cir_checked++;
    if ($isunknown(res_valid)) report("res_valid", $sformatf("%b", res_valid));
    if ($isunknown(res_last)) report("res_last", $sformatf("%b", res_last));
    if ($isunknown(scan_out)) report("scan_out", $sformatf("%b", scan_out));
    if (res_valid === 1'b1 && $isunknown({res_i, res_q})) report("res_i/res_q", $sformatf("%h %h", res_i, res_q));
  end

  // Bus side, read data only in a read's data phase
  always @(negedge hclk) if (checking) begin
    hclk_checked++;
    if ($isunknown(hreadyout)) report("hreadyout", $sformatf("%b", hreadyout));
    if ($isunknown(hresp)) report("hresp", $sformatf("%b", hresp));
    if ($isunknown(irq)) report("irq", $sformatf("%b", irq));
    if (read_phase) begin
      reads_checked++;
      if ($isunknown(hrdata)) report($sformatf("hrdata at 0x%02h", dut.u_ahb.word_q << 2), $sformatf("%h", hrdata));
    end
  end

  // Every register once, back to back
  task automatic read_registers();
    foreach (REGISTERS[index]) begin
      @(posedge hclk);
      #1;
      hsel = 1'b1;
      htrans = 2'b10;
      haddr = REGISTERS[index];
      read_phase = index > 0;
    end
    @(posedge hclk);
    #1;
    hsel = 1'b0;
    htrans = 2'b00;
    read_phase = 1'b1;
    @(posedge hclk);
    #1;
    read_phase = 1'b0;
  endtask

  initial begin
    #(RESETS_ASSERTED);
    rst_n = 1'b0;
    hresetn = 1'b0;
    #(CIR_PERIOD);
    checking = 1'b1;
    #(HRESETN_CYCLES * HCLK_PERIOD - CIR_PERIOD);
    hresetn = 1'b1;
    #(RST_N_LENGTH - HRESETN_CYCLES * HCLK_PERIOD);
    rst_n = 1'b1;

    repeat (4) @(posedge hclk);
    read_registers();
    repeat (60) @(posedge hclk);
    read_registers();
    repeat (HCLK_CYCLES_AFTER - 94) @(posedge hclk);
    while (cir_checked < CIR_CYCLES_AFTER) @(posedge clk_cir);
    checking = 1'b0;

    $display("reset_xcheck: %0d clk_cir cycles, %0d hclk cycles, %0d read data phases, %0d unknown values",
             cir_checked, hclk_checked, reads_checked, errors);
    if (errors != 0 || reads_checked != 2 * $size(REGISTERS)) begin
      $error("unknown control outputs after reset");
      $display("XCHECK FAIL");
    end else begin
      $display("XCHECK PASS");
    end
    $finish;
  end

endmodule
