// Result stream protocol assertions
module result_stream_checker (
  input logic        clk,
  input logic        active,
  input logic        rst_n,
  input logic        values_known,
  input logic        res_valid,
  input logic        res_ready,
  input logic        res_last,
  input logic [17:0] res_i,
  input logic [17:0] res_q
);

  // A stalled tap holds until it is taken
  property tap_held;
    @(posedge clk) disable iff (!active || !rst_n)
      res_valid && !res_ready |=> res_valid && $stable(res_i) && $stable(res_q) && $stable(res_last);
  endproperty
  tap_held_check: assert property (tap_held)
    else $error("result stream: tap dropped or changed before res_ready");

  // Known control and data
  property valid_known;
    @(posedge clk) disable iff (!active || !rst_n) !$isunknown(res_valid);
  endproperty
  valid_known_check: assert property (valid_known)
    else $error("result stream: res_valid unknown");

  property last_known;
    @(posedge clk) disable iff (!active || !rst_n) res_valid |-> !$isunknown(res_last);
  endproperty
  last_known_check: assert property (last_known)
    else $error("result stream: res_last unknown in a valid tap");

  property tap_known;
    @(posedge clk) disable iff (!active || !rst_n || !values_known) res_valid |-> !$isunknown({res_i, res_q});
  endproperty
  tap_known_check: assert property (tap_known)
    else $error("result stream: unknown bits in a valid tap");

  // Nothing leaves from a core held in reset. The bench raises active once its first reset has acted.
  property quiet_in_reset;
    @(posedge clk) disable iff (!active) !rst_n |-> !res_valid;
  endproperty
  quiet_in_reset_check: assert property (quiet_in_reset)
    else $error("result stream: res_valid high while rst_n is asserted");

endmodule
