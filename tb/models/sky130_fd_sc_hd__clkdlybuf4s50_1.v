// Simulation model of the kit's clock delay buffer, without its delay
module sky130_fd_sc_hd__clkdlybuf4s50_1 (
  input  wire A,
  output wire X
);

  assign X = A;

endmodule
