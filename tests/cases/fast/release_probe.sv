`timescale 1ns/1ps
// Prints every edge of the bench's hresetn, so that two runs can be compared by the time of each release
module release_probe (
  input logic hresetn
);

  always @(hresetn) $display("release probe: hresetn %b at %.3f ns", hresetn, $realtime);

endmodule

bind sts_combiner_tb release_probe u_release_probe (.hresetn(hresetn));
