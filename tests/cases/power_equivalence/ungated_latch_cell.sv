// Clock gate cell without its latch: the enable reaches the clock while the clock is high
module sky130_fd_sc_hd__sdlclkp_4 (
  input  logic CLK,
  input  logic GATE,
  input  logic SCE,
  output logic GCLK
);

  assign GCLK = CLK & (GATE | SCE);

endmodule
