// Two copies of the macro model side by side: one clocked through the clock gate cell,
// one on the plain clocks with the gate folded into its selects.
module gated_port #(
  parameter int ADDRESS_BITS = 4
) (
  input  logic                    clk0,
  input  logic                    clk1,
  input  logic                    csb0,
  input  logic                    web0,
  input  logic [3:0]              wmask0,
  input  logic [ADDRESS_BITS-1:0] addr0,
  input  logic [31:0]             din0,
  input  logic                    csb1,
  input  logic [ADDRESS_BITS-1:0] addr1,
  input  logic                    enable0,
  input  logic                    enable1,
  input  logic                    test_enable
);

  localparam int WORDS = 1 << ADDRESS_BITS;

  logic        gate0;
  logic        gate1;
  logic        gclk0;
  logic        gclk1;
  logic [31:0] gated_dout0;
  logic [31:0] gated_dout1;
  logic [31:0] plain_dout0;
  logic [31:0] plain_dout1;
  logic [32*WORDS-1:0] gated_contents;
  logic [32*WORDS-1:0] plain_contents;

  // Gate enables as wired in the block, or free
`ifdef SELECT_ENABLE
  assign gate0 = !csb0;
  assign gate1 = !csb1;
`else
  assign gate0 = enable0;
  assign gate1 = enable1;
`endif

  sky130_fd_sc_hd__sdlclkp_4 u_gate0 (.CLK(clk0), .GATE(gate0), .SCE(test_enable), .GCLK(gclk0));
  sky130_fd_sc_hd__sdlclkp_4 u_gate1 (.CLK(clk1), .GATE(gate1), .SCE(test_enable), .GCLK(gclk1));

  // The models are cut to 16 words. Every word is written and read by the same code, and
  // whether a port acts at an edge depends on its clock, csb and web alone, so a difference
  // between the copies starts in which edges act, and that does not depend on the depth.
  macro_model u_gated (
    .clk0 (gclk0), .csb0 (csb0), .web0 (web0), .wmask0 (wmask0), .addr0 (addr0), .din0 (din0),
    .dout0 (gated_dout0), .clk1 (gclk1), .csb1 (csb1), .addr1 (addr1), .dout1 (gated_dout1),
    .contents (gated_contents)
  );

  // A held-back edge acts as an edge with the port deselected
  macro_model u_plain (
    .clk0 (clk0), .csb0 (csb0 | !(gate0 | test_enable)), .web0 (web0), .wmask0 (wmask0),
    .addr0 (addr0), .din0 (din0), .dout0 (plain_dout0), .clk1 (clk1),
    .csb1 (csb1 | !(gate1 | test_enable)), .addr1 (addr1), .dout1 (plain_dout1),
    .contents (plain_contents)
  );

  // Power-up: clocks low, both copies alike
  logic started = 1'b0;
  always @(posedge $global_clock) started <= 1'b1;

  always @(*) begin
    if (!started) begin
      assume (!clk0 && !clk1);
      assume (gated_contents == plain_contents);
      assume (gated_dout0 == plain_dout0 && gated_dout1 == plain_dout1);
    end
`ifdef SCAN_ENABLE
    assume (test_enable);
`endif
  end

  always @(*) begin
    if (started) begin
      assert (gated_contents == plain_contents);
      assert (gated_dout0 == plain_dout0);
      assert (gated_dout1 == plain_dout1);
`ifdef SCAN_ENABLE
      assert (gclk0 == clk0 && gclk1 == clk1);
`endif
    end
  end

endmodule
